# Washita-WCU

Washita-WCU is the write-cache lookup and dump-order unit of an enterprise SSD
controller. For every dirty logical page in the capacitor-backed DRAM write
cache it records which DRAM slot holds the newest copy, answers the two host
read ports and the commit port, and hands pages to the flash back end in commit
order, both for the normal flush and for the power-loss dump. It is one flat
block, `wcu`, on ASAP7 at 800 MHz with eight 256x128 bank SRAMs and two
2048x39 ring SRAMs.

![Routed wcu, run eco-03](runs/layout.png)

The specification is [doc/spec.rst](doc/spec.rst), the ports and registers are
in [doc/interface.rst](doc/interface.rst), the review of the plan is in
[doc/design_review.rst](doc/design_review.rst), the protocol models are in
[doc/models.rst](doc/models.rst), and the chip owner's notes are in
[doc/integration.rst](doc/integration.rst).

## Status

The block is **not signed off**. The flow runs from the RTL to a routed,
filled database and its GDS, and `signoff run` has run whole on it in both
modes (run signoff-03). Timing with extracted parasitics, DRC, LVS (as far as
the kit allows), equivalence, gate-level simulation, coverage and mutants pass.
Sign-off's verdict is SIGNOFF OPEN: 25 checks pass, and static IR drop, the
clock checks (clock-pin slew and port-register skew) and the electrical check
(slew on 14 scan-enable pins) stay open. The project's own clock-tree skew and
insertion targets and the clock layer rule of the layout report are missed
too. Every
miss stands in [signoff/pending](signoff/pending) with its figure and cause.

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
runs route-01c, eco-02 and eco-03 (commit bdf6dcd), unless the run column
names another. Slack is at SS for setup and the worst corner for hold, with
extracted parasitics and 5% derates. The SRAM Liberty views are typical only,
so every figure that depends on them is an estimate.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock `clk` | 1.25 ns at SS, 5% OCV, 35 ps setup uncertainty | setup slack +13.7 ps (both modes, every corner) | signoff-03 |
| Register clock `clk_reg` | 2.5 ns, divided from `clk` | included in the figure above | signoff-03 |
| Hold | 8 ps uncertainty, checked at FF | hold slack +4.0 ps at the worst corner | signoff-03 |
| Modes | `func` and 100 MHz `shift` | both timed at SS, TT and FF; shift setup slack +5.42 ns | signoff-03 |
| Port budgets | host and commit 500 ps, flush 680 ps, AXI4-Lite 1.25 ns | met; port-register skew 69.6 ps against 62.5 ps (miss) | signoff-03 |
| Clock tree | skew 80 ps, insertion 350 ps (420 ps on `clk_reg`) | `clk` skew 164.7 ps, insertion 353.4 ps at SS (miss); `clk_reg` 0.1 ps and 350.8 ps, 66.5 ps from the `clk` mean | eco-03, `make clock-tree` |
| Clock-pin slew | sign-off's 60 ps at TT | 300 ps on the SRAM leaves (miss) | signoff-03 |
| Vt mix | SLVT at most 28% of cells | 10.6% | eco-03, `make vt-mix` |
| Outline | rectangle, width up to 1.4 x height, fixed at RTL freeze | 210.006 x 235.440 um; the 52% outline is 238.0 x 235.44 um | signoff-03 |
| Utilization | 52% | 58.9% of the core (cells 10,745 um2, macros 18,010 um2, taps) (miss) | signoff-03 |
| Size | about 50,000 instances and ten macros | 55,566 synthesized cells, 64,685 placed cells, 12,960 registers | signoff-03 |
| Pins | host and commit west, flush east, AXI4-Lite and power fail south | 445 pins, 0 off their side | eco-03, `make check-floorplan-final` |
| Keep-out | 30 x 30 um north-east, no cells or M1 to M7 shapes | 0 cells, 0 shapes | eco-03, `make layout-report` |
| Layers | signals M1 to M7, power M8 and M9 | no signal above M7, supply pins on M9 | signoff-03 |
| Reserved tracks | one M6 and one M7 track in four, no block shapes | 0 of 50,931 M6 and 0 of 21,175 M7 shapes on them | eco-03, `make layout-report` |
| Clock routing | above the leaf buffers on M6 and M7 only, apart from pin access | 1,836 um below M6 outside pin access on 155 nets (miss) | eco-03, `make layout-report` |
| Padding | one site beside scan flops and cells of four or more inputs | 27,137 cells marked, 0 closer than one site | eco-03, `make check-floorplan-final` |
| Static IR drop | 2% per rail | VDD 9.5%, VSS within 2% (miss) | signoff-03 |
| Power | workload at 800 MHz | 103.7 mW (SRAMs at the specification's 6 and 4 mW) | signoff-03 |
| DRC, routing | no violation | 0 judged DRC markers, 0 router violations | signoff-03 |
| Slew | Liberty's 0.32 ns | 1, 9 and 14 scan-enable pins over at SS, TT and FF, worst 0.342 ns (miss) | signoff-03 |
| Read latency | at most 8 cycles without contention | 7 cycles by the pipeline; the bench holds every quiet-section read to 8 | bench test=order |
| Throughput, 8 banks | at least 3.0 bank requests per cycle | 3.136 | signoff-03 bench |
| Throughput, 4 banks | at least 1.5 | 2.148 | `make bench4` |
| Scan | full scan, 20 chains of at most 800 flops | 20 chains, longest 678 flops; every chain shifts its pattern | eco-03, `make scan-shift-final` |
| Coverage, mutants | coverage at RTL freeze in CI | 100% of lines and branches; mutants 100%, control 95% | signoff-03 |

## Open items

Every open item stands in [signoff/pending](signoff/pending). The main ones:

- Static IR drop on VDD is 9.5% against 2%. The worst drop sits in the east
  channel beside ring SRAM B, which the grid reaches only through the M1 and
  M2 rails, since the M5 straps stop at the macro and the keep-out holds no
  grid below M8. The grid needs straps in that channel, so the power-grid
  stage and everything after it must run again.
- Clock-pin slew at the typical corner reaches 299 ps against 60 ps on the
  SRAM leaves, whose request registers lie up to tens of um from the buffer at
  the SRAM clock pin. Port-register skew misses 62.5 ps by 6 ps on two bank
  registers.
- The project's clock-tree script reads a `clk` skew of 165 ps against 80 ps
  at SS (the SRAM leaves are 40 ps early by design, and the rest is the tail
  of the leaf balance) and an insertion delay of 353 ps against 350 ps.
- The layout report finds 1,836 um of wire below M6 on 155 clock nets above
  the leaf level, outside pin access, mostly on nets that repair buffered in
  the tree stage and that the global router then treats as signal nets.

Weaknesses seen so far:

- One control mutant survives sign-off's draw (19 of 20 caught, the bar is 14):
  bank 4's SRAM read enable stuck at 1 while the core is in reset. It only
  moves that SRAM's pins while the block ignores its output, and the sweep
  after reset rewrites every row, so no test at the ports can see it.
- Sign-off's bench check takes about 45 s against the 40 s aim. The ten runs
  take about 3 s; the rest is the Verilator build of the RTL.
- The project's clock-tree script and sign-off read different clock
  latencies: at SS the script gives a `clk` sink mean of 284 ps, and sign-off
  a mean clock arrival of 391 ps. The cause has not been found, so the
  script's insertion figure is not yet relied on.
- On the final database the clock rule of the layout report already fails,
  so its failing case shows the added clock wire only as a larger figure.
- `make signoff` was checked with dry runs and by running each of its parts.
  It has not run end to end from a clean checkout.
- The protocol models are small (one bank, a ring of four entries); what they
  leave out is listed in the models document.

## Running it

The test command, which CI runs through `.ci/run`, is:

    make ci

It runs the four-state reset simulation and its failing case, synthesis and the
flow through placement and a first global route, the floorplan check and its
failing case, sign-off's early checks on the placed database, and
`signoff run signoff/wcu.toml --only lock,design,bench,coverage,mutants`. A clean
checkout took 19 minutes on 15 cores at commit db7fcac.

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
| `make reset-x` | The four-state reset simulation in Icarus |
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
