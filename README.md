# Washita-WCU

Washita-WCU is the write-cache lookup and dump-order unit of an enterprise SSD
controller. For every dirty logical page in the capacitor-backed DRAM write
cache it records which DRAM slot holds the newest copy, answers the two host
read ports and the commit port, and hands pages to the flash back end in commit
order, both for the normal flush and for the power-loss dump. It is one flat
block, `wcu`, on ASAP7 at 800 MHz with eight 256x128 bank SRAMs and two
2048x39 ring SRAMs.

![Routed wcu at the 52% outline, run eco-04](runs/layout.png)

The specification is [doc/spec.rst](doc/spec.rst), the ports and registers are
in [doc/interface.rst](doc/interface.rst), the review of the plan is in
[doc/design_review.rst](doc/design_review.rst), the protocol models are in
[doc/models.rst](doc/models.rst), and the chip owner's notes are in
[doc/integration.rst](doc/integration.rst).

## Status

The block is **not signed off**, and release 1.0 is not declared. Two layouts
on the 52% outline (217.62 x 235.44 um) stand:

- With the stock clock tree, the second ECO round routed clean once the ECO's
  retry on DRT-1231 also cleared the wires around the pin (run eco-06).
  Sign-off's whole run on it (signoff-05) passed every netlist check, power,
  parasitics, slack (setup +2.4 ps, hold +4.0 ps), DRC, LVS, the grid and IR
  drop. It failed only on the clock-pin slew at TT (111.7 ps on 34 pins) and on
  the record of figures, which still holds the first outline's. That tree
  misses skew and insertion by far (169.5 ps and 535 ps when extracted).
- The clock tree is now built from the sinks (`flow/clock_tree.tcl`, run
  cts-05): every register passes the same six cells, with each clock gate
  copied once per leaf cluster so that gated and free branches match. Routed
  and extracted after one ECO round (eco-07), `clk` reads 349.2 ps of
  insertion (met) and 119.6 ps of skew (target 80 ps), and `clk_reg` is
  balanced within 10.5 ps. The remaining skew costs setup: 45.1 ps short on the
  commit decision loop, whose launch registers are clocked 93 ps after its
  capture registers. Clock wire below M6 above the leaves fell from 1,802 um
  to 19.0 um (route-03).

A clean-checkout `make signoff` of commit dfa17e6 stopped in the first ECO
round (a resized locked cell overlapped its neighbour, now fixed); one of
commit 989f860 was still running when these figures were taken. Every miss
stands in [signoff/pending](signoff/pending) with its figure and cause.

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

Sign-off figures come from signoff-05 (commit 7bc2664), on the stock tree's
routed 52% layout. Clock-tree and routing figures of the built tree come from
the project's scripts on runs route-03 and eco-07 (commits dfa17e6 and
989f860). Slack is at SS for setup and the worst corner for hold, with
extracted parasitics and 5% derates. The SRAM Liberty views are typical only,
so every figure that depends on them is an estimate.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock `clk` | 1.25 ns at SS, 5% OCV, 35 ps setup uncertainty | setup slack +2.4 ps on the stock tree; -45.1 ps on the built tree after one ECO round (miss) | signoff-05, eco-07 |
| Register clock `clk_reg` | 2.5 ns, divided from `clk` | included in the figures above | signoff-05 |
| Hold | 8 ps uncertainty, checked at FF | +4.0 ps on the stock tree; +1.25 ps on the built tree in the ECO's timing | signoff-05, eco-07 |
| Modes | `func` and 100 MHz `shift` | both timed at SS, TT and FF; shift setup slack +5.41 ns | signoff-05 |
| Port budgets | host and commit 500 ps, flush 680 ps, AXI4-Lite 1.25 ns | met; port-register skew 30.8 ps against 62.5 ps | signoff-05 |
| Clock tree | skew 80 ps, insertion 350 ps (420 ps on `clk_reg`) | built tree: `clk` skew 119.6 ps (miss), insertion 349.2 ps; `clk_reg` 6.5 ps and 287.4 ps, 10.5 ps from the `clk` mean. Stock tree: 169.5 ps and 535.2 ps | eco-07 and signoff-05 databases, `make clock-tree` |
| Clock-pin slew | sign-off's 60 ps at TT | 111.7 ps on 34 of 12,960 pins on the stock tree (miss); the built tree's leaf drivers are sized for about 25 ps but sign-off has not judged it | signoff-05 |
| Vt mix | SLVT at most 28% of cells | 10.6% | eco-03, `make vt-mix` |
| Outline | rectangle, width up to 1.4 x height, fixed at RTL freeze | 217.62 x 235.44 um, 51,236 um2, width 0.92 x height (locked goal 50,990 to 51,480 um2) | place-05, `make check-floorplan` |
| Utilization | 52% | 52.00% (synthesized cells 8,517 um2, macros 18,010 um2, core 51,017 um2) | place-05, `make check-floorplan` |
| Size | about 50,000 instances and ten macros | 55,566 synthesized cells, 65,307 placed cells, 12,960 registers | signoff-05 |
| Pins | host and commit west, flush east, AXI4-Lite and power fail south | 445 pins, 0 off their side | eco-03, `make check-floorplan-final` |
| Keep-out | 30 x 30 um north-east, no cells or M1 to M7 shapes | 0 cells, 0 shapes | route-03, `make layout-report` |
| Layers | signals M1 to M7, power M8 and M9 | no signal above M7, supply pins on M9 | signoff-05 |
| Reserved tracks | one M6 and one M7 track in four, no block shapes | 0 of 43,910 M6 and 0 of 19,298 M7 shapes on them | route-03, `make layout-report` |
| Clock routing | above the leaf buffers on M6 and M7 only, apart from pin access | 19.0 um below M6 outside pin access on 36 nets, mostly M5 jogs and via landings (miss; 1,802 um on 158 nets in eco-04) | route-03, `make layout-report` |
| Padding | one site beside scan flops and cells of four or more inputs | 27,137 cells marked, 0 closer than one site | eco-03, `make check-floorplan-final` |
| Static IR drop | 2% per rail | 1.35% on VSS and 1.21% on VDD (9.5 mV) | signoff-05 |
| Power | workload at 800 MHz | 103.4 mW (SRAMs at the specification's 6 and 4 mW) | signoff-05 |
| DRC, routing | no violation | 0 judged DRC markers, 0 router violations | signoff-05 |
| Slew | Liberty's 0.32 ns | 0 pins over; worst 0.296 ns at SS | signoff-05 |
| Read latency | at most 8 cycles without contention | 7 cycles by the pipeline; the bench holds every quiet-section read to 8 | bench test=order |
| Throughput, 8 banks | at least 3.0 bank requests per cycle | 3.136 | signoff-05 bench |
| Throughput, 4 banks | at least 1.5 | 2.148 | `make bench4` |
| Scan | full scan, 20 chains of at most 800 flops | 20 chains, longest 678 flops; every chain shifts its pattern | eco-03, `make scan-shift-final` |
| Coverage, mutants | coverage at RTL freeze in CI | 100% of lines and branches; mutants 100%, control 95% | signoff-05 |

## Open items

Every open item stands in [signoff/pending](signoff/pending). The main ones:

- Skew of the built tree: 119.6 ps routed against 65 ps at the tree stage,
  where the clock nets are estimated on M5. The routed upper nets run on M6
  and M7 and the leaves on M2 and M3, so the estimate is off in both
  directions; the earliest registers are the ring's read-ahead buffers and the
  latest bank 6's write buffer. The skew leaves the commit decision loop
  45.1 ps short, and the ECO cannot mend it: its repair estimates the nets it
  touches and judged those paths met (+9.4 ps).
- Sign-off has not judged the built tree. Its clock-pin slew at TT, the
  record of figures and a clean-checkout `make signoff` end to end remain.
- Clock wire below M6 above the leaves: 19.0 um on 36 nets, from the detailed
  router's M5 jogs and landings on nets that the global router kept on M6 and
  M7.
- The abstract acceptance routes clean on a sample of reserved tracks of the
  signoff-03 abstract, but has not run on the 52% layout's views, and its
  port-slack comparison (`make acceptance-timing`) has not run at all.

Weaknesses seen so far:

- One control mutant survives sign-off's draw (19 of 20 caught, the bar is 14):
  bank 4's SRAM read enable stuck at 1 while the core is in reset. It only
  moves that SRAM's pins, which sign-off's bench may not read from inside the
  block. The specification states that every SRAM is idle during the core
  reset, and the project's reset-x simulation checks the ten SRAM enables at
  every edge of the reset (`make reset-x-sram-bad` shows it failing on a bank
  read request that resets to 1). Sign-off's own mutant figure is unchanged.
- The tree copies each clock gate once per leaf cluster (1,075 copies of 119
  gates, about 750 um2). Sign-off's equivalence check proves clock gates as
  enables, but it has not yet judged these copies.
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
