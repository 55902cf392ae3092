# Washita-WCU

Washita-WCU is the write-cache lookup and dump-order unit of an enterprise SSD
controller. For every dirty logical page in the capacitor-backed DRAM write
cache it records which DRAM slot holds the newest copy, answers the two host
read ports and the commit port, and hands pages to the flash back end in commit
order, both for the normal flush and for the power-loss dump. It is one flat
block, `wcu`, on ASAP7 at 800 MHz with eight 256x128 bank SRAMs and two
2048x39 ring SRAMs.

![Placement of wcu, run place-02c](runs/place.png)

The specification is [doc/spec.rst](doc/spec.rst), the ports and registers are
in [doc/interface.rst](doc/interface.rst), the review of the plan is in
[doc/design_review.rst](doc/design_review.rst), the protocol models are in
[doc/models.rst](doc/models.rst), and the chip owner's notes are in
[doc/integration.rst](doc/integration.rst).

## Status

The block is **not signed off**. The RTL, the testbench, the protocol models,
the constraints of both modes and the flow through placement and a first global
route are in place. Clock trees, detailed routing, GDS and the full sign-off run
have not been run yet, so every layout target after placement is still open.
RTL freeze has not been declared.

## Targets and measured results

Placement figures come from run place-03 (commit a1944b6; the RTL is unchanged
since abf031a), at the slow corner (SS, 0.63 V, 100 C) with ideal clocks, scan flops
and clock gates in, 5% derates and 35 ps of setup uncertainty. Bench figures
come from sign-off's bench check at commit a3aa7cf. The SRAM Liberty views are
typical only, so every figure that depends on them is an estimate.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock `clk` | 1.25 ns at SS, 5% OCV, 35 ps setup uncertainty | WNS +69.1 ps, TNS 0 (placed, ideal clocks); +113.5 ps after global route | place-03 |
| Register clock `clk_reg` | 2.5 ns, divided from `clk` | included in the figure above | place-03 |
| Hold | 8 ps uncertainty, checked at FF | not measured (no clock tree yet) | |
| Modes | `func` and 100 MHz `shift` | both SDCs pass sign-off's early checks (sdc, constrained, exceptions) | place-03 |
| Port budgets | host and commit 500 ps, flush 680 ps, AXI4-Lite 1.25 ns | constrained from the mean clock arrival; slack after the tree not measured | place-03 |
| Clock tree | skew 80 ps, insertion 350 ps (420 ps on `clk_reg`) | not built | |
| Vt mix | SLVT at most 28% of cells | 5.7% | place-03 |
| Outline | rectangle, width up to 1.4 x height | 210.0 x 235.4 um | place-03 |
| Utilization | 52% at RTL freeze | 53.9% (synthesized cells 8,517 um2 plus macros 18,010 um2 over a core of 49,229 um2) | place-03 |
| Size | about 50,000 instances and ten macros | 55,556 synthesized cells, 12,952 flops | place-03 |
| Pins | host and commit west, flush east, AXI4-Lite and power fail south | 445 pins, 0 off their side | place-03 |
| Keep-out | 30 x 30 um north-east, no cells or M1 to M7 shapes | 0 cells, 0 shapes | place-03 |
| Layers | signals M1 to M7, power M8 and M9 | router limit M7, supply pins on M9 | place-03 |
| Reserved tracks | one M6 and one M7 track in four, no block shapes | blockages on all 920 M6 and 820 M7 reserved tracks, 0 supply shapes on them (routing not done) | place-03 |
| Clock routing | above the leaf buffers on M6 and M7 only | not built | |
| Padding | one site beside scan flops and cells of four or more inputs | 27,137 cells marked, 0 closer than one site | place-03 |
| Static IR drop | 2% per rail | not measured | |
| Read latency | at most 8 cycles without contention | 7 cycles by the pipeline; the bench holds every quiet-section read to 8 | bench test=order |
| Throughput, 8 banks | at least 3.0 bank requests per cycle | 3.136 | bench test=workload |
| Throughput, 4 banks | at least 1.5 | 2.148 | `make bench4` |
| Scan | full scan, 20 chains of at most 800 flops | 20 chains stitched by location, longest 678 flops; every chain shifts its pattern in `make scan-shift` | place-03 |

## Open items

Every item still open stands in [signoff/pending](signoff/pending) with its
figure where one exists. In short: clock trees, routing, GDS, DRC, LVS, IR drop,
power, timing with extracted parasitics at every corner, gate-level simulation,
equivalence and crossings have not run. The layout report from the routed
database does not exist yet.

Weaknesses seen so far:

- One control mutant survives sign-off's draw (19 of 20 caught, the bar is 14):
  bank 4's SRAM read enable stuck at 1 while the core is in reset. It only
  moves that SRAM's pins while the block ignores its output, and the sweep
  after reset rewrites every row, so no test at the ports can see it.
- Sign-off's bench check takes about 45 s against the 40 s aim. The ten runs
  take about 3 s; the rest is the Verilator build of the RTL.
- The clock-tree stage (`make cts`) does not converge yet. With the SRAM clock
  pins left on the tree, setup before repair is -2 ps, but flops on different
  clock-gate branches sit up to about 80 ps apart at FF, and the scan chains
  cross those branches. Hold repair added 17,950 buffers and still left
  -38.6 ps, with utilization at 61% (run cts-02h). The routing stage
  (`make route`) is written and has not run.
- The protocol models are small (one bank, a ring of four entries); what they
  leave out is listed in the models document.

## Running it

The test command, which CI runs through `.ci/run`, is:

    make ci

It runs the four-state reset simulation and its failing case, synthesis and the
flow through placement and a first global route, the floorplan check and its
failing case, sign-off's early checks on the placed database, and
`signoff run signoff/wcu.toml --only lock,design,bench,coverage,mutants`. It took
27 minutes on 15 cores at commit 2a83bba.

Other targets:

| Target | What it does |
|---|---|
| `make synth`, `floorplan`, `pdn`, `place` | One flow stage each, rebuilt only when its inputs' content changes |
| `make check-floorplan` | Holds the placed design to the floorplan and scan targets |
| `make early` | `signoff run --early` on the placed database |
| `make bench` | Sign-off's design and bench checks |
| `make bench4` | The project's own workload run at `BANKS` = 4 |
| `make model` | The two Murphi models (needs the Debian package rumur; outside CI) |
| `make reset-x` | The four-state reset simulation in Icarus |

`BUILD_DIR` (default `build/wcu`) moves the flow's outputs.

## Tools

The machine's `signoff` command is the project's sign-off, and only its SIGNOFF
PASS counts. The flow needs OpenROAD-flow-scripts at `$FLOW_HOME` with its
ASAP7 platform, OpenROAD, Yosys with read_slang, and KLayout. Verification
needs Verilator, Icarus Verilog and, for `make model`, rumur and a C compiler.
The build scripts use GNU make, bash, jq and Python 3. `.ci/run` installs the
Debian packages it needs and fails if a tool of the machine image is missing.
