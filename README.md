# Washita-WCU

Washita-WCU is the write-cache lookup and dump-order unit of an enterprise SSD
controller. For every dirty logical page in the capacitor-backed DRAM write
cache it records which DRAM slot holds the newest copy, answers the two host
read ports and the commit port, and hands pages to the flash back end in commit
order, both for the normal flush and for the power-loss dump. It is one flat
block, `wcu`, on ASAP7 at 800 MHz with eight 256x128 bank SRAMs and two
2048x39 ring SRAMs.

![wcu at the 52% outline: eight bank SRAMs in two rows, the two ring SRAMs on the east side and the keep-out at the north-east corner](runs/floorplan.png)

The routed layout and the clock nets of the run route-12 database are in
[runs/layout.png](runs/layout.png) and [runs/clock.png](runs/clock.png), and
the global-route congestion in [runs/congestion.png](runs/congestion.png).

The design is described in the [specification](doc/spec.rst), the ports and
registers in the [interface](doc/interface.rst), the review of the plan in the
[design review](doc/design_review.rst), the protocol models in the
[ordering protocol models](doc/models.rst), and what the chip owner needs in
the [integration notes](doc/integration.rst).

## Status

The latest layout is run route-12 ([runs/route-12.rst](runs/route-12.rst)),
of the RTL of commit 046d62d, in which a ring word's corrected or
uncorrectable event, and with it STATUS[4] and the error counters, comes from
the probe or dump walk that pops the word. The layout comes from
`make signoff` on a fresh clone, with two flow mends made on the way: neighbouring upper clock nets routed in
separate passes of the clock-only route (6c46d2e), and an ECO step that moves
a cell whose pin access shorts a fixed clock wire (1c1ce4d, which found none
here). The M2 short of runs route-09 to route-11 is gone with the new
placement.

On that database every sign-off check passes apart from `record`, whose
stored figures were those of release 1.1 (the wire length moved from 815,206
to 794,400 um). `signoff run signoff/wcu.toml --record` on the same database
wrote the new figures to `runs/signoff.csv` and gave `SIGNOFF PASS wcu: 28
passed` (signoff-12r). All 20 project checks pass on it, with
0.000 um of upper clock wire below M6 outside pin access. Setup slack is
+49.2 ps and hold slack +1.7 ps, in both modes at every corner.

The block is not declared signed off on this run, because no single clean
`make signoff` of the final commit has shown SIGNOFF PASS and the passing
project checks together. In route-12 the clone was fast-forwarded twice
during the run, and the second fast-forward made the project checks of
`make signoff` rebuild an ECO round beside the sign-off; they were stopped
and run again on the unchanged final database. Release 1.1 (commit 4e7dc63,
[runs/release-1.1.rst](runs/release-1.1.rst)) is still the latest release.
## RTL freeze and outline

RTL freeze is declared at commit a3aa7cf. Later RTL changes need a reason
from a report, a review or a failing test. The one change since is the ring
error mend of 046d62d, from the failing directed test `test=ring_error_head`.

The outline is fixed at freeze for 52% utilization as the specification
defines it: the frozen netlist's synthesized cells (8,517 um2, run place-02c)
and the macros (18,010 um2) over the core area. That is a core of 217.188 x
234.9 um (51,017 um2, 52.0%) and a die of 217.62 x 235.44 um (51,236 um2,
width 0.92 times the height), inside the locked goal on `die_area_um2`
(50,990 to 51,480 um2). An earlier figure of 238.0 x 235.44 um, taken from
the routed cell area, is withdrawn. The floorplan derives the macro positions
from the die and a few named channel widths (specification, Floorplan).

## Targets and measured results

Figures come from run route-12 of commits 0ae9850 to 1c1ce4d (sign-off run
signoff-12 on the final database eco-30), with the project's checks on the
same database. Slack is at SS for setup and the worst corner for hold, with
extracted parasitics and 5% derates. The SRAM Liberty views are typical only,
so every figure that depends on them is an estimate.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock `clk` | 1.25 ns at SS, 5% OCV, 35 ps setup uncertainty | setup slack +49.2 ps (both modes, every corner) | signoff-12 |
| Register clock `clk_reg` | 2.5 ns, divided from `clk` | included in the figure above; between the two clocks at least 28.3 ps of slack at every corner | signoff-12, `make clock-pairs` |
| Hold | 8 ps uncertainty, checked at FF | hold slack +1.7 ps at FF | signoff-12 |
| Modes | `func` and 100 MHz `shift` | both timed at SS, TT and FF | signoff-12 |
| Port budgets | host and commit 500 ps, flush 680 ps, AXI4-Lite 1.25 ns | met; port-register skew 21.8 ps against 62.5 ps | signoff-12 |
| Clock tree | skew 80 ps, insertion 350 ps (420 ps on `clk_reg`) | `clk` skew 65.8 ps at SS, 52.7 ps at TT, 48.6 ps at FF; insertion 303.1 ps; `clk_reg` 289.1 ps, 16.4 ps from the `clk` mean | route-12, `make clock-tree` |
| Clock-pin slew | sign-off's 60 ps at TT | 46.3 ps | signoff-12 |
| Vt mix | SLVT at most 28% of cells | 7.6% (4,726 of 62,316 logic cells) | route-12, `make vt-mix` |
| Outline | rectangle, width up to 1.4 x height, fixed at RTL freeze | 217.62 x 235.44 um, 51,236 um2, width 0.92 x height (locked goal 50,990 to 51,480 um2) | signoff-12, `make check-floorplan-final` |
| Utilization | 52% | 52.05% (synthesized cells 8,545 um2, macros 18,010 um2, core 51,017 um2) | route-12, `make check-floorplan-final` |
| Size | about 50,000 instances and ten macros | 55,892 synthesized cells, 62,316 placed cells, 12,968 registers | signoff-12 |
| Pins | host and commit west, flush east, AXI4-Lite and power fail south | 445 pins, 0 off their side | route-12, `make check-floorplan-final` |
| Keep-out | 30 x 30 um north-east, no cells or M1 to M7 shapes | 0 cells, 0 shapes | route-12, `make layout-report` |
| Layers | signals M1 to M7, power M8 and M9 | no signal above M7, supply pins on M9 | signoff-12 |
| Reserved tracks | one M6 and one M7 track in four, no block shapes | 0 of 39,526 M6 and 0 of 20,081 M7 shapes on them | route-12, `make layout-report` |
| Clock routing | above the leaf buffers on M6 and M7 only, apart from pin access | 0.000 um below M6 outside pin access (669.9 um of pin access on 277 upper nets, routed alone and fixed) | route-12, `make layout-report` |
| Padding | one site beside scan flops and cells of four or more inputs | 0 cells closer than one site | route-12, `make check-floorplan-final` |
| Static IR drop | 2% per rail | 1.31% on VSS, 1.21% on VDD | signoff-12 |
| Power | workload at 800 MHz | 103.69 mW (SRAMs at the specification's 6 and 4 mW) | signoff-12 |
| DRC, routing | no violation | 0 judged DRC markers, 0 router violations, 0 shorts | signoff-12 |
| Slew | Liberty's 0.32 ns | 0 pins over; worst 0.287 ns at SS, 0.251 ns at FF; capacitance 19.78 fF against 23.04 fF | signoff-12 |
| Read latency | at most 8 cycles without contention | 7 cycles by the pipeline; the bench holds every quiet-section read to 8 | bench test=order |
| Throughput, 8 banks | at least 3.0 bank requests per cycle | 3.136 | signoff-12 bench |
| Throughput, 4 banks | at least 1.5 | 2.148 | `make bench4` at 046d62d |
| Scan | full scan, 20 chains of at most 800 flops | 20 chains, longest 678 flops; every chain shifts its pattern | route-12, `make scan-shift-final` |
| Coverage, mutants | coverage at RTL freeze in CI | 100% of lines and branches; mutants 100%, control 95% | signoff-12 |
| Abstract acceptance | top-level owner accepts the abstract | routing over 31 reserved tracks and into the keep-out with 0 violations; the Liberty view at a top level gives the block's port slacks within 5.9 ps (12.8 ps on the scan ports); both bad abstracts and the swapped view fail | route-12 views, `make acceptance`, `acceptance-timing` |

## Open items

[signoff/pending](signoff/pending) is empty: nothing that sign-off or a
project check measures on the route-12 database misses. What is still open:

- No clean `make signoff` of the final commit has run in one piece, so the
  block is not declared signed off (see Status). Such a run takes about
  2 h 45 min on 15 cores.
- Hold slack is +1.7 ps at FF, on the scan hop
  `g_stage[4].g_path[3].bank[0]` to `g_stage[4].g_path[3].row[6]`. The ECO's
  hold repair aims at a 4 ps margin but ended its first round at +1.7 ps, and
  the later rounds repair only a violation. No run of the project times the
  block's netlist flat inside a top level, so how much of that margin
  survives at the chip is not known.

Weaknesses seen so far:

- One control mutant survives sign-off's draw (19 of 20 caught, the bar is 14):
  bank 4's SRAM read enable stuck at 1 while the core is in reset. It only
  moves that SRAM's pins, which sign-off's bench may not read from inside the
  block. The specification states that every SRAM is idle during the core
  reset, and the project's reset-x simulation checks the ten SRAM enables at
  every edge of the reset (`make reset-x-sram-bad` shows it failing on a bank
  read request that resets to 1). Sign-off's own mutant figure is unchanged.
- Sign-off's comparison of the synthesized netlist with the RTL is not a full
  proof: 693 of its 40,299 compare points rest on 64 random runs of 20,000
  cycles, which found no difference (82 of 40,275 in release 1.1). They are
  the next states of the four correction paths' entries and event flags
  (`g_path[0].u_correct.corrected_event[0]`, `entry[0]` and others, 460
  points), the ring's read-ahead entries (`u_ring.g_ahead[0].stored` and
  others, 194), the commit unit's write-bus data (32), the ring's write word
  (6) and one bit of `u_status.corrected_step`. Every output, clock, reset and macro input and the other register
  next states are proved. The comparison of the final netlist with the
  synthesized one proves every point. Both compare with `scan_en` at 0.
- The tree copies each clock gate once per leaf cluster (1,111 copies of 119
  gates in route-12). Sign-off's equivalence check proves them.
- The ECO's check for shorts between fixed clock wires and other nets runs on
  each round's input database, and the router's checker lists about 410
  markers of other kinds there (mostly `Lef58EolKeepOut`) that neither the
  router nor sign-off counts. The mend of the route-09 short (moving the cell)
  has been seen only on a short drawn by hand, since route-12 had none.
- The clock-only route draws the upper nets after global routing, and the
  global router does not reserve their tracks. On M6 and M7, 472 um of their
  7,130 um lay outside the tracks that the global router gave them in run
  route-10 (`make clock-route-tracks`), against 27% and 3% use of those
  layers; the signal route met it with 0 violations.
- The clock-only route needs four passes (27 min in route-12), because a net
  may drop below M6 inside another net's pin window, neighbours must then be
  routed in separate passes, and a second route in the same OpenROAD session
  works on the router's copy of the first. Its figures before the signal route
  estimate the leaf nets from placement.
- The `scan_en` tree is sized for 0.32 ns at placement and does not foresee
  the routed load; the ECO's repair opens two of its nets for slew repair in
  route-12.
- The ECO's repair estimates the nets it touches even after the extraction is
  read again, so a round can judge paths met that the routed result misses;
  the later rounds mend that, and each ends with its own extraction.
- The built tree needs 3,689 hold buffers at the tree stage in route-12,
  mostly on SRAM write-data pins.
- The project's clock-tree check times a `clk` port-register set of 499
  registers against sign-off's 534.
- The Liberty views carry no derate (`write_timing_model` sets them aside), so
  a chip that derates them reads input slacks more optimistic than the block's
  signed-off ones. The scan ports differ by up to 12.8 ps between the view and
  the block, because the view holds their 100 um port nets as a pin load.
- The offset that the chip may allow between the `clk` and `clk_reg` pins is
  28.3 ps, set by the hold slack from `clk_reg` to `clk` at FF; the
  integration notes give the rule.
- The abstract acceptance cannot see an M1 obstruction in the keep-out, since
  the router accepts an obstruction over a pin and M1 is no signal layer at the
  top level.
- On the M8 grid, the VDD straps leave the strips above the north banks and
  below the south banks 20 um from a VDD strap, where the placement drop map
  is highest. A smaller VDD to VSS spacing on M8 would halve that; not tried.
- Sign-off's bench check takes about 90 s under the load of `make signoff`
  against the 40 s aim. The eleven runs take about 3 s; the rest is the
  Verilator build of the RTL.
- The protocol models are small (one bank, a ring of four entries); what they
  leave out is listed in the models document.

## Running it

The test command, which CI runs through `.ci/run`, is:

    make ci

It runs the summary of `make signoff` on an OPEN verdict, which must fail
(`make signoff-summary-bad`), the four-state reset simulation and its two
failing cases, synthesis and the
flow through placement and a first global route, the floorplan check and its
failing case, sign-off's early checks on the placed database, and
`signoff run signoff/wcu.toml --only lock,design,bench,coverage,mutants`. A clean
checkout took 21 minutes (1,255 s) on 15 cores at commit 51518b3.

Other targets:

| Target | What it does |
|---|---|
| `make synth`, `floorplan`, `pdn`, `place`, `cts`, `groute`, `clock-route`, `route`, `eco` | One flow stage each, rebuilt only when its inputs' content changes; `clock-route` routes the upper clock nets alone and fixes them, `eco` writes `final.odb` |
| `make gds`, `make views` | The GDS and the hand-off views (netlists, abstract, SDC, SPEF, Liberty), see the integration notes |
| `make signoff` | Everything from the checkout to GDS, then `signoff run signoff/wcu.toml` with every project check below beside it, and a summary table that passes only on SIGNOFF PASS (2 h 43 min on 15 cores in run route-10) |
| `make check-floorplan`, `check-floorplan-final` | Holds the placed or the final design to the floorplan and scan targets |
| `make layout-report` | Clock wirelength by layer and block shapes on reserved tracks and in the keep-out, from the final database |
| `make clock-tree` | Skew, insertion delay and port-register spread of each clock at the slow, fast and typical corners |
| `make clock-tree-preroute` | The same on the clock-only route, with the rest of the tree estimated from placement |
| `make clock-pairs` | Worst setup and hold slack between `clk` and `clk_reg` at SS, TT and FF on the hand-off SPEF (a report, no verdict) |
| `make clock-route-tracks` | Upper clock wire by layer inside and outside the nets' own global-route guides, which shows how much of it the global router did not count (a report, no verdict) |
| `make clock-wires` | Holds every upper clock wire of the final database to the clock-only route's record, and FIXED |
| `make vt-mix` | SLVT share of the logic cells |
| `make scan-shift`, `scan-shift-final` | Shift simulation through every chain of the placed or the final netlist |
| `make reset-x` | The four-state reset simulation in Icarus, with the SRAMs held idle during the core reset |
| `make clock-buffers` | The clock buffer table (delay and slew into N clock pins at TT and SS) from which the tree's clusters are sized |
| `make acceptance`, `acceptance-timing` | The abstract placed and routed over at a small top level, and the Liberty view's port slacks against the block's own |
| `make ir-place` | Static IR drop of the placed design at the workload's power, with the drop map |
| `make early` | `signoff run --early` on the placed database |
| `make bench` | Sign-off's design and bench checks |
| `make bench4` | The project's own workload run at `BANKS` = 4 |
| `make model` | The two Murphi models (needs the Debian package rumur; outside CI) |

Each project check has a `-bad` twin that feeds it a broken input and passes
only if the check fails on the broken item. The clock-tree, routing and ECO
stages run at pinned thread counts (4, 8 and 8), because their results depend
on them. In `make signoff` the project checks run in five groups beside
`signoff run`, each OpenROAD run of a group at a fixed thread count of one to
four.

`BUILD_DIR` (default `build/wcu`) moves the flow's outputs.

## Tools

The machine's `signoff` command is the project's sign-off, and only its SIGNOFF
PASS counts. The flow needs OpenROAD-flow-scripts at `$FLOW_HOME` with its
ASAP7 platform, OpenROAD, Yosys with read_slang, and KLayout. Verification
needs Verilator, Icarus Verilog and, for `make model`, rumur and a C compiler.
The build scripts use GNU make, bash, jq and Python 3. `.ci/run` installs the
Debian packages it needs and fails if a tool of the machine image is missing.
