# Washita-WCU

Washita-WCU is the write-cache lookup and dump-order unit of an enterprise SSD
controller. For every dirty logical page in the capacitor-backed DRAM write
cache it records which DRAM slot holds the newest copy, answers the two host
read ports and the commit port, and hands pages to the flash back end in commit
order, both for the normal flush and for the power-loss dump. It is one flat
block, `wcu`, on ASAP7 at 800 MHz with eight 256x128 bank SRAMs and two
2048x39 ring SRAMs.

![Routed wcu at the 52% outline with the built clock tree, run eco-08](runs/layout.png)

The specification is [doc/spec.rst](doc/spec.rst), the ports and registers are
in [doc/interface.rst](doc/interface.rst), the review of the plan is in
[doc/design_review.rst](doc/design_review.rst), the protocol models are in
[doc/models.rst](doc/models.rst), and the chip owner's notes are in
[doc/integration.rst](doc/integration.rst).

## Status

The block is **not signed off**, and release 1.0 is not declared. The clock
tree is now built from the sinks (`flow/clock_tree.tcl`, run cts-05): every
register passes the same six cells, with each clock gate copied once per leaf
cluster so that gated and free branches match. After routing and two ECO
rounds on the 52% outline (runs route-03, eco-07, eco-08), sign-off's whole
run (signoff-06, SIGNOFF FAIL) passes 27 checks, among them equivalence with
the clock-gate copies, gate-level simulation, slack (setup +12.5 ps, hold
+4.0 ps), clocks (clock-pin slew 50.5 ps at TT, port-register skew 56.6 ps),
DRC, LVS, the grid and IR drop (1.31%). It fails only on the slew of two
repair buffers that the ECO itself added (0.34 and 0.32 ns against 0.32 ns).
A second run on the same database with `--record` (signoff-06r) wrote its
figures to runs/signoff.csv, which held the first outline's until then.

The project's own checks still miss the clock skew (119.6 ps at SS against
80 ps, where the tree stage's estimate read 65 ps) and the clock layers
(19.0 um of upper clock wire below M6 with the new clock guides in run route-03b, against
1,802 um on the stock tree). A clean-checkout `make signoff` of commit
dfa17e6 stopped in the first ECO round on a legalization fault that is now
fixed; one of commit 989f860 was still running when these figures were taken.
Every miss stands in [signoff/pending](signoff/pending) with its figure and
cause.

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

Sign-off figures come from signoff-06 (commit abab4d7), on the built tree's
routed 52% layout after two ECO rounds, and the project's checks ran on the
same database unless the run column names another. Slack is at SS for setup
and the worst corner for hold, with extracted parasitics and 5% derates. The
SRAM Liberty views are typical only, so every figure that depends on them is
an estimate.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock `clk` | 1.25 ns at SS, 5% OCV, 35 ps setup uncertainty | setup slack +12.5 ps (both modes, every corner) | signoff-06 |
| Register clock `clk_reg` | 2.5 ns, divided from `clk` | included in the figure above | signoff-06 |
| Hold | 8 ps uncertainty, checked at FF | hold slack +4.0 ps at the worst corner | signoff-06 |
| Modes | `func` and 100 MHz `shift` | both timed at SS, TT and FF | signoff-06 |
| Port budgets | host and commit 500 ps, flush 680 ps, AXI4-Lite 1.25 ns | met; port-register skew 56.6 ps against 62.5 ps | signoff-06 |
| Clock tree | skew 80 ps, insertion 350 ps (420 ps on `clk_reg`) | `clk` skew 119.6 ps at SS (miss; 98.2 ps at FF), insertion 349.2 ps; `clk_reg` 6.5 ps and 287.4 ps, 10.5 ps from the `clk` mean. The stock tree read 169.5 ps and 535.2 ps | signoff-06 database, `make clock-tree` |
| Clock-pin slew | sign-off's 60 ps at TT | 50.5 ps (111.7 ps on the stock tree) | signoff-06 |
| Vt mix | SLVT at most 28% of cells | 6.7% | signoff-06 database, `make vt-mix` |
| Outline | rectangle, width up to 1.4 x height, fixed at RTL freeze | 217.62 x 235.44 um, 51,236 um2, width 0.92 x height (locked goal 50,990 to 51,480 um2) | place-05, `make check-floorplan` |
| Utilization | 52% | 52.00% (synthesized cells 8,517 um2, macros 18,010 um2, core 51,017 um2) | place-05, `make check-floorplan` |
| Size | about 50,000 instances and ten macros | 55,566 synthesized cells, 64,632 placed cells, 12,960 registers | signoff-06 |
| Pins | host and commit west, flush east, AXI4-Lite and power fail south | 445 pins, 0 off their side | signoff-06 database, `make check-floorplan-final` |
| Keep-out | 30 x 30 um north-east, no cells or M1 to M7 shapes | 0 cells, 0 shapes | route-03b, `make layout-report` |
| Layers | signals M1 to M7, power M8 and M9 | no signal above M7, supply pins on M9 | signoff-06 |
| Reserved tracks | one M6 and one M7 track in four, no block shapes | 0 of 43,910 M6 and 0 of 19,298 M7 shapes on them | route-03b, `make layout-report` |
| Clock routing | above the leaf buffers on M6 and M7 only, apart from pin access | 19.0 um below M6 outside pin access on 36 nets, mostly M5 jogs and via landings (miss; 1,802 um on 158 nets in eco-04) | route-03b, `make layout-report` |
| Padding | one site beside scan flops and cells of four or more inputs | 0 cells closer than one site | signoff-06 database, `make check-floorplan-final` |
| Static IR drop | 2% per rail | 1.31% on the worst rail | signoff-06 |
| Power | workload at 800 MHz | 104.1 mW (SRAMs at the specification's 6 and 4 mW) | signoff-06 |
| DRC, routing | no violation | 0 judged DRC markers, 0 router violations | signoff-06 |
| Slew | Liberty's 0.32 ns | 2 pins over at SS (0.34 and 0.322 ns, repair buffers of the ECO; miss) | signoff-06 |
| Read latency | at most 8 cycles without contention | 7 cycles by the pipeline; the bench holds every quiet-section read to 8 | bench test=order |
| Throughput, 8 banks | at least 3.0 bank requests per cycle | 3.136 | signoff-06 bench |
| Throughput, 4 banks | at least 1.5 | 2.148 | `make bench4` |
| Scan | full scan, 20 chains of at most 800 flops | 20 chains, longest 678 flops; every chain shifts its pattern | signoff-06 database, `make scan-shift-final` |
| Coverage, mutants | coverage at RTL freeze in CI | 100% of lines and branches; mutants 100%, control 95% | signoff-06 |

## Open items

Every open item stands in [signoff/pending](signoff/pending). The main ones:

- Skew of the built tree: 119.6 ps routed against 65 ps at the tree stage,
  where the clock nets are estimated on M5. The routed upper nets run on M6
  and M7 and the leaves on M2 and M3, so the estimate is off in both
  directions; the earliest registers are the ring's read-ahead buffers and the
  latest bank 6's write buffer.
- Two repair buffers of the second ECO round are over the 0.32 ns slew limit.
  A third round was started on that database.
- Clock wire below M6 above the leaves: 19.0 um on 36 nets, from the detailed
  router's M5 jogs and landings.
- `make views` builds and reads back every view of the built tree's layout
  (signoff-06 database). The port-slack comparison of the abstract
  acceptance (`make acceptance-timing`) fails on them: at the top level the
  Liberty view timed 47 of 399 ports and found no path to the rest, which is
  not yet diagnosed. The acceptance route's track-blocked case passed
  wrongly on the signoff-03 abstract, because its track lay at the block's
  edge; it now blocks a track inside the block, and neither failing case has
  been seen failing since. No clean-checkout `make signoff` has run end to
  end.

Weaknesses seen so far:

- One control mutant survives sign-off's draw (19 of 20 caught, the bar is 14):
  bank 4's SRAM read enable stuck at 1 while the core is in reset. It only
  moves that SRAM's pins, which sign-off's bench may not read from inside the
  block. The specification states that every SRAM is idle during the core
  reset, and the project's reset-x simulation checks the ten SRAM enables at
  every edge of the reset (`make reset-x-sram-bad` shows it failing on a bank
  read request that resets to 1). Sign-off's own mutant figure is unchanged.
- The tree copies each clock gate once per leaf cluster (1,075 copies of 119
  gates, about 750 um2). Sign-off's equivalence check proves them (signoff-06).
- The ECO's repair estimates the nets it touches even after the extraction is
  read again, so it judged the commit decision loop met (+9.4 ps) in eco-07
  where the routed result missed by 45.1 ps; the next round met it.
- The built tree needs 2,880 hold buffers at the tree stage against 1,834 for
  the stock tree, mostly on SRAM write-data pins.
- The project's clock-tree check had timed the tree without parasitics, since
  extraction alone does not annotate the timer. It now reads the extraction
  back and matches sign-off's port-register arrivals within 0.2 ps
  (signoff-05 record); its `clk` port-register set has 499 registers against
  sign-off's 534.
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
checkout took 22 minutes on 15 cores at commit 7f58a1b.

Other targets:

| Target | What it does |
|---|---|
| `make synth`, `floorplan`, `pdn`, `place`, `cts`, `route`, `eco` | One flow stage each, rebuilt only when its inputs' content changes; `eco` writes `final.odb` |
| `make gds`, `make views` | The GDS and the hand-off views (netlists, abstract, SDC, SPEF, Liberty), see the integration notes |
| `make signoff` | Everything from the checkout to GDS, then `signoff run signoff/wcu.toml` and every project check below, with a summary table |
| `make check-floorplan`, `check-floorplan-final` | Holds the placed or the final design to the floorplan and scan targets |
| `make layout-report` | Clock wirelength by layer and block shapes on reserved tracks and in the keep-out, from the final database |
| `make clock-tree` | Skew, insertion delay and port-register spread of each clock at the slow, fast and typical corners |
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
on them.

`BUILD_DIR` (default `build/wcu`) moves the flow's outputs.

## Tools

The machine's `signoff` command is the project's sign-off, and only its SIGNOFF
PASS counts. The flow needs OpenROAD-flow-scripts at `$FLOW_HOME` with its
ASAP7 platform, OpenROAD, Yosys with read_slang, and KLayout. Verification
needs Verilator, Icarus Verilog and, for `make model`, rumur and a C compiler.
The build scripts use GNU make, bash, jq and Python 3. `.ci/run` installs the
Debian packages it needs and fails if a tool of the machine image is missing.
