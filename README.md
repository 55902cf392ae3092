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

The block is **not signed off**. The layout now uses the 52% outline fixed at
RTL freeze (217.62 x 235.44 um). On it the flow reached a routed database with
0 routing violations and one ECO round (runs place-05, cts-04, route-02,
eco-04). The second ECO round stopped in detailed routing on a scan pin left
without an access point (DRT-1231), so hold on that database is still 12.5 ps
short. Sign-off's run on it (signoff-04, SIGNOFF FAIL) passed DRC, routing,
LVS, the grid, placement, macros, corners, the bench, coverage and mutants,
and read the clock-pin slew at TT down from 300 ps to 111.7 ps (34 pins over
60 ps) with port-register skew now met. A run of power and IR alone on the
same database with its nets renamed (signoff-04b) read a static drop of 1.35%,
within the 2% limit. Its netlist checks, power and
parasitics failed because the first round's database named the 473 `scan_en`
tree nets like their buffers, which the ECO stage now renames. The last complete sign-off figures are therefore
those of signoff-03, on the first outline, and the table below gives both.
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

Layout figures come from sign-off's whole run signoff-03 on the database of
runs route-01c, eco-02 and eco-03 (commit bdf6dcd, first outline), unless the
run column names another. Runs place-05, route-02 and eco-04 are on the 52%
outline (commits 7f58a1b and 8155f22). Slack is at SS for setup and the worst corner for hold, with
extracted parasitics and 5% derates. The SRAM Liberty views are typical only,
so every figure that depends on them is an estimate.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock `clk` | 1.25 ns at SS, 5% OCV, 35 ps setup uncertainty | setup slack +13.7 ps (both modes, every corner) | signoff-03 |
| Register clock `clk_reg` | 2.5 ns, divided from `clk` | included in the figure above | signoff-03 |
| Hold | 8 ps uncertainty, checked at FF | hold slack +4.0 ps at the worst corner; on the 52% outline after one ECO round setup +1.0 ps and hold -12.5 ps (miss) | signoff-03, eco-04 |
| Modes | `func` and 100 MHz `shift` | both timed at SS, TT and FF; shift setup slack +5.42 ns | signoff-03 |
| Port budgets | host and commit 500 ps, flush 680 ps, AXI4-Lite 1.25 ns | met; port-register skew met on the 52% layout (69.6 ps against 62.5 ps in signoff-03) | signoff-03, signoff-04 |
| Clock tree | skew 80 ps, insertion 350 ps (420 ps on `clk_reg`) | `clk` skew 164.7 ps, insertion 353.4 ps at SS (miss); `clk_reg` 0.1 ps and 350.8 ps, 66.5 ps from the `clk` mean | eco-03, `make clock-tree` |
| Clock-pin slew | sign-off's 60 ps at TT | 111.7 ps on 34 of 12,960 pins (miss; 300 ps on 230 pins in signoff-03) | signoff-04 |
| Vt mix | SLVT at most 28% of cells | 10.6% | eco-03, `make vt-mix` |
| Outline | rectangle, width up to 1.4 x height, fixed at RTL freeze | 217.62 x 235.44 um, 51,236 um2, width 0.92 x height (locked goal 50,990 to 51,480 um2) | place-05, `make check-floorplan` |
| Utilization | 52% | 52.00% (synthesized cells 8,517 um2, macros 18,010 um2, core 51,017 um2) | place-05, `make check-floorplan` |
| Size | about 50,000 instances and ten macros | 55,566 synthesized cells, 64,685 placed cells, 12,960 registers | signoff-03 |
| Pins | host and commit west, flush east, AXI4-Lite and power fail south | 445 pins, 0 off their side | eco-03, `make check-floorplan-final` |
| Keep-out | 30 x 30 um north-east, no cells or M1 to M7 shapes | 0 cells, 0 shapes | eco-04, `make layout-report` |
| Layers | signals M1 to M7, power M8 and M9 | no signal above M7, supply pins on M9 | signoff-03 |
| Reserved tracks | one M6 and one M7 track in four, no block shapes | 0 of 53,001 M6 and 0 of 23,378 M7 shapes on them | eco-04, `make layout-report` |
| Clock routing | above the leaf buffers on M6 and M7 only, apart from pin access | 1,802 um below M6 outside pin access on 158 nets (miss) | eco-04, `make layout-report` |
| Padding | one site beside scan flops and cells of four or more inputs | 27,137 cells marked, 0 closer than one site | eco-03, `make check-floorplan-final` |
| Static IR drop | 2% per rail | 1.35% (9.5 mV), worst rail, on the routed 52% layout; 1.57% VDD and 1.31% VSS at placement; signoff-03 read 9.5% on the first outline | signoff-04b, place-05 |
| Power | workload at 800 MHz | 103.4 mW (SRAMs at the specification's 6 and 4 mW) | signoff-04b |
| DRC, routing | no violation | 0 judged DRC markers, 0 router violations | signoff-03 |
| Slew | Liberty's 0.32 ns | no pin over in signoff-04, but the 473 `scan_en` tree nets had no full parasitics there, so this is not yet shown; signoff-03 had 14 scan-enable pins over | signoff-04, signoff-03 |
| Read latency | at most 8 cycles without contention | 7 cycles by the pipeline; the bench holds every quiet-section read to 8 | bench test=order |
| Throughput, 8 banks | at least 3.0 bank requests per cycle | 3.136 | signoff-03 bench |
| Throughput, 4 banks | at least 1.5 | 2.148 | `make bench4` |
| Scan | full scan, 20 chains of at most 800 flops | 20 chains, longest 678 flops; every chain shifts its pattern | eco-03, `make scan-shift-final` |
| Coverage, mutants | coverage at RTL freeze in CI | 100% of lines and branches; mutants 100%, control 95% | signoff-03 |

## Open items

Every open item stands in [signoff/pending](signoff/pending). The main ones:

- The second ECO round on the 52% layout stopped on a scan flop's SI pin that
  a new cell beside it left without an access point (DRT-1231). Removing the
  net's wire and routing again did not help, so the next step is to keep a
  site free beside new cells or move them. Hold is 12.5 ps short until then.
- Sign-off has not judged the routed 52% layout. Its run signoff-04 on the
  first ECO round's database stopped on the netlist checks, power and IR,
  because that database still had 473 `scan_en` tree nets named like their
  buffers. DRC-free routing, LVS, the grid, placement, the bench, coverage and
  mutants passed there. The ECO stage now renames such nets
  (`flow/net_names.tcl`).
- Static IR drop is met: the cause of signoff-03's 9.5% on VDD is fixed in
  the grid stage (run place-05), and sign-off reads 1.35% on the routed 52%
  layout (run signoff-04b, power and IR only, on the eco-04 database with its
  nets renamed).
- The clock tree misses skew and insertion, and the layout report still finds
  clock wire below M6 above the leaves (1,802 um on 158 nets), since the
  global router did not hold the nets typed CLOCK to M6 and M7.
- The hand-off views and the abstract acceptance have not run on the 52%
  layout, and release 1.0 is not declared.

Weaknesses seen so far:

- One control mutant survives sign-off's draw (19 of 20 caught, the bar is 14):
  bank 4's SRAM read enable stuck at 1 while the core is in reset. It only
  moves that SRAM's pins, which sign-off's bench may not read from inside the
  block. The specification now states that every SRAM is idle during the core
  reset, and the project's reset-x simulation checks the ten SRAM enables at
  every edge of the reset (`make reset-x-sram-bad` shows it failing on a bank
  read request that resets to 1). Sign-off's own mutant figure is unchanged.
- The clock tree is still the stock builder's with delay cells on early
  leaves. The designed tree of the plan (buffered trunk on M6 and M7, balanced
  taps per sink region, clock gates as one level at their sinks' centroid) has
  not been built, so skew and insertion miss by a wide margin.
- The project's clock-tree script and sign-off read different clock
  latencies: on the signoff-03 database the script gives a `clk` sink mean of
  284 ps at SS and sign-off a mean clock arrival of 392 ps (clk_reg 351 and
  398 ps). Via resistance in the script's extraction was ruled out (no change).
  Sign-off reads clock-gate Liberty arcs without their `when` conditions,
  which the script does not, and that is not yet tested.
- The abstract acceptance script (`flow/acceptance.tcl`, `make acceptance`
  and `acceptance-bad`) is written but has not produced a verdict: on the
  signoff-03 abstract its detailed route still had about 9,500 violations at
  40% when it was stopped, and its port-slack comparison is not written. It is
  not part of `make signoff`.
- The hand-off views were built and read back on the signoff-03 database only.
- On the M8 grid, the VDD straps leave the strips above the north banks and
  below the south banks 20 um from a VDD strap, where the placement drop map
  is highest. A smaller VDD to VSS spacing on M8 would halve that; not tried.
- Sign-off's bench check takes about 45 s against the 40 s aim. The ten runs
  take about 3 s; the rest is the Verilator build of the RTL.
- `make signoff` has not run end to end from a clean checkout. Its parts ran
  one by one on the same final database.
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
