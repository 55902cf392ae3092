# Washita-WCU

Washita-WCU is the write-cache lookup and dump-order unit of an enterprise SSD
controller. For every dirty logical page in the capacitor-backed DRAM write
cache it records which DRAM slot holds the newest copy, answers the two host
read ports and the commit port, and hands pages to the flash back end in commit
order, both for the normal flush and for the power-loss dump. It is one flat
block, `wcu`, on ASAP7 at 800 MHz with eight 256x128 bank SRAMs and two
2048x39 ring SRAMs.

![wcu at the 52% outline: eight bank SRAMs in two rows, the two ring SRAMs on the east side and the keep-out at the north-east corner, release 1.1 database (eco-18)](runs/floorplan.png)

The routed layout and the clock nets of the release 1.1 database (eco-18) are in
[runs/layout.png](runs/layout.png) and [runs/clock.png](runs/clock.png). The
clock nets of runs route-09 and route-10 (not releases, with the same upper
clock wires), with the upper nets routed alone on M6 and M7, are in
[runs/clock-route-09.png](runs/clock-route-09.png).

The specification is [doc/spec.rst](doc/spec.rst), the ports and registers are
in [doc/interface.rst](doc/interface.rst), the review of the plan is in
[doc/design_review.rst](doc/design_review.rst), the protocol models are in
[doc/models.rst](doc/models.rst), and the chip owner's notes are in
[doc/integration.rst](doc/integration.rst).

## Status

Release 1.1 (commit 4e7dc63) is still the latest release, and the block is
**not signed off**.

Since then the clock nets above the leaf level are routed alone, before the
signal nets, with M1 to M5 blocked outside a window round each of their pins,
and fixed (`make clock-route`, runs [route-08](runs/route-08.rst)). This
closes the clock layers: the layout report finds 0.000 um of upper clock wire
below M6 outside pin access (18.96 um in release 1.1). Three clean clones ran
`make signoff` with it, and all failed sign-off on the same M2 short between
`clock_tree_branch_236_net` and `net9195` (routing and LVS):

- route-09, commit 3c38553 ([runs/route-09.rst](runs/route-09.rst)), 2 h
  58 min on 15 cores, also missed on one slew and on two delay cells without
  supplies, and its first ECO round stalled in a second route in the same
  OpenROAD session;
- route-10, commit 60838b7 ([runs/route-10.rst](runs/route-10.rst)), 2 h
  43 min on 15 cores, with the ECO's route in sessions of its own, passed
  every other sign-off check (27) and every project check;
- route-11, commit 0625966 (the same record), 2 h 49 min on 15 cores beside
  other runs, rebuilt the final database of route-10 byte for byte, with
  the same verdicts.

The short comes from the signal route. The clock-only route draws the clock
net's M2 pin access over a neighbouring cell, the signal route reaches that
cell's pin with a via on the same track, and the router reports 0 violations
although its own `check_drc` finds the short. No fix is in the flow yet.
In route-10 setup is +29.3 ps and hold +4.2 ps, in both modes at every
corner, against +50.0 ps and +4.0 ps in release 1.1.

Release 1.1 ([runs/release-1.1.rst](runs/release-1.1.rst)) came from a clean
`make signoff` of 76296eb (2 h 41 min on 15 cores, 1 h 47 min of it to the
GDS, with the project checks one after another). Sign-off passes on its
database (`SIGNOFF PASS wcu: 29 passed`, also with `--record` and
`--release`), and every project check passes apart from the layout report
(18.96 um of upper clock wire below M6). Release 1.0 (commit e716825,
[runs/release-1.0.rst](runs/release-1.0.rst)) had the same route and missed
on the `scan_en` slew.

## RTL freeze and outline

RTL freeze is declared at commit a3aa7cf, the last change under `rtl/`. Later
RTL changes need a reason from a report, a review or a failing test.

The outline is fixed at freeze for 52% utilization as the specification
defines it: the frozen netlist's synthesized cells (8,517 um2, run place-02c)
and the macros (18,010 um2) over the core area. That is a core of 217.188 x
234.9 um (51,017 um2, 52.0%) and a die of 217.62 x 235.44 um (51,236 um2,
width 0.92 times the height), inside the locked goal on `die_area_um2`
(50,990 to 51,480 um2). An earlier figure of 238.0 x 235.44 um, taken from
the routed cell area, is withdrawn. The floorplan derives the macro positions
from the die and a few named channel widths (specification, Floorplan).

## Targets and measured results

Figures come from the release 1.1 run of commit 76296eb (runs route-07 to
signoff-09b, database eco-18; sign-off figures from signoff-09b at commit
4e7dc63), with the project's checks on the same database. The latest full
run (route-10, commit 60838b7) is not a release, because sign-off failed on
it; its record compares its figures with these.
Slack is at SS for setup and the worst corner for hold, with extracted
parasitics and 5% derates. The SRAM Liberty views are typical only, so every
figure that depends on them is an estimate.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock `clk` | 1.25 ns at SS, 5% OCV, 35 ps setup uncertainty | setup slack +50.0 ps (both modes, every corner) | signoff-09b |
| Register clock `clk_reg` | 2.5 ns, divided from `clk` | included in the figure above | signoff-09b |
| Hold | 8 ps uncertainty, checked at FF | hold slack +4.0 ps at FF | signoff-09b |
| Modes | `func` and 100 MHz `shift` | both timed at SS, TT and FF | signoff-09b |
| Port budgets | host and commit 500 ps, flush 680 ps, AXI4-Lite 1.25 ns | met; port-register skew 33.7 ps against 62.5 ps | signoff-09b |
| Clock tree | skew 80 ps, insertion 350 ps (420 ps on `clk_reg`) | `clk` skew 72.3 ps at SS, 60.9 ps at TT, 55.3 ps at FF; insertion 304.9 ps; `clk_reg` 287.6 ps, 13.1 ps from the `clk` mean | eco-18, `make clock-tree` |
| Clock-pin slew | sign-off's 60 ps at TT | 50.8 ps | signoff-09b |
| Vt mix | SLVT at most 28% of cells | 6.7% (4,330 of 64,323 logic cells) | eco-18, `make vt-mix` |
| Outline | rectangle, width up to 1.4 x height, fixed at RTL freeze | 217.62 x 235.44 um, 51,236 um2, width 0.92 x height (locked goal 50,990 to 51,480 um2) | signoff-09b, `make check-floorplan-final` |
| Utilization | 52% | 52.00% (synthesized cells 8,517 um2, macros 18,010 um2, core 51,017 um2) | eco-18, `make check-floorplan-final` |
| Size | about 50,000 instances and ten macros | 55,566 synthesized cells, 64,323 placed cells, 12,960 registers | signoff-09b |
| Pins | host and commit west, flush east, AXI4-Lite and power fail south | 445 pins, 0 off their side | eco-18, `make check-floorplan-final` |
| Keep-out | 30 x 30 um north-east, no cells or M1 to M7 shapes | 0 cells, 0 shapes | eco-18, `make layout-report` |
| Layers | signals M1 to M7, power M8 and M9 | no signal above M7, supply pins on M9 | signoff-09b |
| Reserved tracks | one M6 and one M7 track in four, no block shapes | 0 of 45,882 M6 and 0 of 19,642 M7 shapes on them | eco-18, `make layout-report` |
| Clock routing | above the leaf buffers on M6 and M7 only, apart from pin access | 18.96 um below M6 outside pin access on 36 nets, M5 jogs and via landings (miss; 1,802 um on the stock tree); 0.000 um in runs route-09 and route-10 with the upper nets routed alone | eco-18, `make layout-report`; route-10 |
| Padding | one site beside scan flops and cells of four or more inputs | 0 cells closer than one site | eco-18, `make check-floorplan-final` |
| Static IR drop | 2% per rail | 1.31% on the worst rail | signoff-09b |
| Power | workload at 800 MHz | 104.05 mW (SRAMs at the specification's 6 and 4 mW) | signoff-09b |
| DRC, routing | no violation | 0 judged DRC markers, 0 router violations | signoff-09b |
| Slew | Liberty's 0.32 ns | 0 pins over; worst 0.282 ns at SS, 0.299 ns at FF; capacitance 18.98 fF against 23.04 fF | signoff-09b |
| Read latency | at most 8 cycles without contention | 7 cycles by the pipeline; the bench holds every quiet-section read to 8 | bench test=order |
| Throughput, 8 banks | at least 3.0 bank requests per cycle | 3.136 | signoff-09b bench |
| Throughput, 4 banks | at least 1.5 | 2.148 | `make bench4` |
| Scan | full scan, 20 chains of at most 800 flops | 20 chains, longest 678 flops; every chain shifts its pattern | eco-18, `make scan-shift-final` |
| Coverage, mutants | coverage at RTL freeze in CI | 100% of lines and branches; mutants 100%, control 95% | signoff-09b |
| Abstract acceptance | top-level owner accepts the abstract | routing over 31 reserved tracks and into the keep-out with 0 violations; the Liberty view at a top level gives the block's port slacks within 4.2 ps (11.9 ps on the scan ports); both bad abstracts and the swapped view fail | eco-18 views, `make acceptance`, `acceptance-timing` |

## Open items

Every open item stands in [signoff/pending](signoff/pending), with the
figures of run route-10 ([runs/route-10.rst](runs/route-10.rst)):

- A short on M2 between `clock_tree_branch_236_net` and `net9195` at
  142.60, 99.71 um (routing and LVS). The clock-only route gives the clock
  net 0.5 um of M2 pin access over the XOR2x2 `_57763_`. The signal route
  then reaches that cell's pin on `net9195` with a via stack on the same M2
  track and reports 0 violations, and each ECO round that reroutes the net
  does the same, although the router's `check_drc` on the routed database
  finds the short. Obstructions over the clock wires did not move the access
  via in a reroute of the net (trial eco-27), and blocking M2 and M3 over
  every other pin inside the clock-only route's windows (290,566
  obstructions, trial route-10b) stalled at 88 violations and ran out of
  memory. No fix is in the flow yet. The next attempt blocks only the pins
  under the clock M2 of a first pass, and runs again from the clock-only
  route.

The clock-layer miss of release 1.1 (18.96 um after four attempts with
guides, runs route-03 to route-06) is closed in runs route-09 and route-10
by the clock-only route. The slew miss behind a scan flop, the delay cells
without supplies and the ECO's stalled route of run route-09 are gone in
route-10.

Weaknesses seen so far:

- One control mutant survives sign-off's draw (19 of 20 caught, the bar is 14):
  bank 4's SRAM read enable stuck at 1 while the core is in reset. It only
  moves that SRAM's pins, which sign-off's bench may not read from inside the
  block. The specification states that every SRAM is idle during the core
  reset, and the project's reset-x simulation checks the ten SRAM enables at
  every edge of the reset (`make reset-x-sram-bad` shows it failing on a bank
  read request that resets to 1). Sign-off's own mutant figure is unchanged.
- Sign-off's comparison of the synthesized netlist with the RTL is not a full
  proof: 82 of its 40,275 compare points, the next states of 82 registers in
  the correction paths (`g_path[0].u_correct.corrected_event[0]`,
  `corrected_event[1]`, `entry[0]` and 79 more), rest on 64 random runs of
  20,000 cycles, which found no difference. The other 12,882 register next
  states, every output, clock, reset and macro input are proved. The
  comparison of the final netlist with the synthesized one proves every
  point. Both compare with `scan_en` at 0.
- The tree copies each clock gate once per leaf cluster (1,075 copies of 119
  gates, about 750 um2). Sign-off's equivalence check proves them.
- The `clk` skew of 72.3 ps at SS leaves 7.7 ps to the target. A trim of the
  early leaves on the routed database was tried and dropped, because it needed
  822 hold buffers against 96 (runs/route-04.rst).
- Hold slack is +4.0 ps at FF in release 1.1, on a scan hop between two
  flops whose clock gate copies arrive 31 ps apart (+4.2 ps in run route-10,
  on the input `fd_done_lpn[18]`). No run of the project times the block's
  netlist flat inside a top level, so how much of that margin survives at the
  chip is not known.
- Setup slack is +29.3 ps in run route-10 against +50.0 ps in release 1.1.
  The routed databases are close (+7.1 ps against -1.8 ps). The ECO's setup
  repair acts only below a 2 ps margin, so in release 1.1 it mended the paths
  that missed and gained 42 ps, while in route-10 it found no setup
  violation and left the paths as routed.
- The clock-only route draws the upper nets after global routing, and the
  global router does not reserve their tracks. On M6 and M7, 472 um of their
  7,130 um lie outside the tracks that the global router gave them
  (`make clock-route-tracks`, run route-10), against 27% and 3% use of those
  layers; the signal route met it with 0 violations.
- The clock-only route needs three passes (17 min), because a net may drop
  below M6 inside another net's pin window, and a second route in the same
  OpenROAD session works on the router's copy of the first. Its figures
  before the signal route estimate the leaf nets from placement.
- In release 1.1 the `scan_en` tree met the slew limit only after the ECO
  split one of its nets (`scan_en_tree_3_1_net`, one BUFx12f driving eight
  buffers over about 60 x 90 um); in runs route-09 and route-10 repair alone
  kept it within the limit. The tree script sizes it for 0.32 ns at placement and does not
  foresee the routed load.
- The ECO's repair estimates the nets it touches even after the extraction is
  read again, so a round can judge paths met that the routed result misses;
  the later rounds mend that, and each ends with its own extraction.
- The built tree needs 2,880 hold buffers at the tree stage, mostly on SRAM
  write-data pins.
- The project's clock-tree check times a `clk` port-register set of 499
  registers against sign-off's 534, and matches sign-off's arrivals within
  0.2 ps on those.
- The Liberty views carry no derate (`write_timing_model` sets them aside), so
  a chip that derates them reads input slacks more optimistic than the block's
  signed-off ones; the integration notes give the size. The scan ports differ
  by up to 11.9 ps between the view and the block, because the view holds
  their 100 um port nets as a pin load.
- The abstract acceptance cannot see an M1 obstruction in the keep-out, since
  the router accepts an obstruction over a pin and M1 is no signal layer at the
  top level.
- On the M8 grid, the VDD straps leave the strips above the north banks and
  below the south banks 20 um from a VDD strap, where the placement drop map
  is highest. A smaller VDD to VSS spacing on M8 would halve that; not tried.
- Sign-off's bench check takes about 45 s against the 40 s aim. The ten runs
  take about 3 s; the rest is the Verilator build of the RTL.
- The protocol models are small (one bank, a ring of four entries); what they
  leave out is listed in the models document.

## Running it

The test command, which CI runs through `.ci/run`, is:

    make ci

It runs the four-state reset simulation and its two failing cases, synthesis and the
flow through placement and a first global route, the floorplan check and its
failing case, sign-off's early checks on the placed database, and
`signoff run signoff/wcu.toml --only lock,design,bench,coverage,mutants`. A clean
checkout took 17 minutes (1,040 s) on 15 cores at commit 9f8150b, with a flow
run beside it.

Other targets:

| Target | What it does |
|---|---|
| `make synth`, `floorplan`, `pdn`, `place`, `cts`, `groute`, `clock-route`, `route`, `eco` | One flow stage each, rebuilt only when its inputs' content changes; `clock-route` routes the upper clock nets alone and fixes them, `eco` writes `final.odb` |
| `make gds`, `make views` | The GDS and the hand-off views (netlists, abstract, SDC, SPEF, Liberty), see the integration notes |
| `make signoff` | Everything from the checkout to GDS, then `signoff run signoff/wcu.toml` with every project check below beside it, and a summary table (2 h 43 min on 15 cores in run route-10) |
| `make check-floorplan`, `check-floorplan-final` | Holds the placed or the final design to the floorplan and scan targets |
| `make layout-report` | Clock wirelength by layer and block shapes on reserved tracks and in the keep-out, from the final database |
| `make clock-tree` | Skew, insertion delay and port-register spread of each clock at the slow, fast and typical corners |
| `make clock-tree-preroute` | The same on the clock-only route, with the rest of the tree estimated from placement |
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
