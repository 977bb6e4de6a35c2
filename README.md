# Gaugeglass-EGX

Gaugeglass-EGX (`egx`) is the gradient exchange engine of a training accelerator's
scale-up endpoint. In the backward pass it reverses a mixture-of-experts layer's
forward all-to-all: it reads output-gradient rows from the tensor fabric, sends each
row to the device of its expert over four 256-bit credit-based link planes, and writes
the input gradients that come back into the fabric in token order, flagging each chunk
complete so that expert compute overlaps the transfer. It is one flat ASAP7 block at a
1.475 GHz core clock with 48 SRAM macros, and two copies sit on each die.

![egx after routing](doc/egx_layout.png)

The picture shows run route-5b after routing (503 x 186 um core), as the clean checkout
of run signoff-5 rebuilt it: the reorder banks and the split, credit and row map tables
in the north row, the 32 link FIFO register files in stacks of two facing their FIFOs'
channels, and the port band along the south edge, which abuts the switch. It was drawn by `flow/picture.tcl` from the final DEF.

**SIGNOFF PASS.** `make signoff` in a clean checkout of commit ffc6d64 (run signoff-5)
rebuilt the block to GDS, passed every project check, the floorplan check with no open
item, and ended in SIGNOFF PASS in func, shift and capture at every corner. The only row
in `signoff/pending` lists the locked cell limit as looser than the requirement.

## Targets and results

Each figure names the run that produced it; runs are listed in `runs/runs.rst`. Route
runs give the flow's own extracted figures. Run signoff-5 is the sign-off command's whole
run under `make signoff` in a clean checkout of commit ffc6d64, which rebuilt route-5b's
layout; the clean checkout of CI run ci-ffc6d64 rebuilt the same DEF, netlist and GDS
byte for byte. Runs signoff-3 and signoff-4 are the earlier whole runs on route-4.

| Target (requirements) | Limit | Measured | Run |
|---|---|---|---|
| Setup at SS with OCV, func | WNS >= 0 | +30.8 ps at SS, +143.4 at TT, +197.7 at FF; flow at SS: core_clk +21.95 ps, link_clk +83.95 ps | signoff-5, route-5b |
| Hold, func | >= 0 at every corner | +9.3 ps at FF, +16.2 at TT, +24.8 at SS | signoff-5 |
| Setup and hold, shift | >= 0 | setup +124.6 ps at SS, hold +9.3 ps at FF | signoff-5 |
| Setup and hold, capture | >= 0 | setup +30.8 ps at SS, hold +9.3 ps at FF | signoff-5 |
| Insertion delay at the port registers | at most 380 ps | core 332.1 ps, link 275.0 ps at SS (259.2 and 213.8 at TT, 222.0 and 180.9 at FF) | route-5b, `make check-clock` in run signoff-5 |
| Clock skew at the port registers | at most 60 ps | core 23.5 ps, link 18.3 ps at SS (21.7 and 17.2 at TT, 21.6 and 16.2 at FF) | route-5b, `make check-clock` in run signoff-5 |
| Static IR drop per rail | at most 3 % | 2.86 % VDD (20.0 mV of 0.7 V), 2.93 % VSS (20.5 mV) | signoff-5 |
| Cells | about 86,000 | 92,099 after synthesis at 24 tracker entries, the smallest legal size; 125,945 in the final netlist with buffers and delay cells | route-5b |
| Tracker entries | 24 to 80 (planned 64) | 24, since 64 entries gave 111,563 cells | synth-sizing |
| SLVT share | at most 35 % of cells | 2.7 % after synthesis, 3.6 % of the final netlist | route-5b, `make check-cells` in run signoff-5 |
| Start utilization and outline | 60 %, about 2.7:1 | 60 % at the floorplan with the scan swap counted, core 503.1 x 186.0 um (2.70:1) | route-5b |
| Signal layers | M1 to M7 | M2 to M7 | route-5b |
| Global route overflow | none | 0 | route-5b |
| Router DRC | none | 0 violations | route-5b |
| DRC and LVS of the GDS | clean | pass | signoff-5 |
| Transmit link utilization | 100 % | 100 % | bench run workload |
| Receive link utilization | 100 % | 100 % | bench run workload |
| Capture pulses | exactly two per fast domain, none in shift | two at each of the 13 branch gates, none from the fast clocks in shift | route-5b, `make check-capture` in run signoff-5 |
| Scan chains | one domain each, at most 400 flops | 80 chains, 28,236 flops, longest 398, flushed in the final netlist | route-5b, `make check-scan` in run signoff-5 |
| Four-state reset | no control output unknown, planes off and on | pass | `make check-xprop` in run signoff-5 |
| Equivalence | final netlist equal to the RTL | equivalent; sign-off's equiv and rtl pass | `make equiv-final` and sign-off in run signoff-5 |
| Mutants | 85 % of 30, 70 % of 20 in control | 28 of 30, 20 of 20; both survivors are equivalent mutants (plan, section 12) | signoff-5 |
| Coverage | 90 % of lines and branches | pass | signoff-5 |
| Sign-off in func, shift and capture | SIGNOFF PASS | SIGNOFF PASS (28 checks passed, 6 not applicable) | signoff-5 |

## Status

The RTL is frozen at commit 6905531 (plan, section 12). From there on an RTL change
needs a reason from a sign-off report, a review finding or a failing test, written in
its commit.

Closed: the specification (`doc/plan.rst`, `doc/interface.rst`) and review table
(`doc/design_review.rst`), the protocol models (`make model`), the full RTL with the
tracker at 24 entries, the testbench and reference model, the constraints of all three
modes, synthesis, and the flow from floorplan to GDS with every mode timed from the
clock tree on, a scripted ECO stage and the hand-off views.

Open, in `signoff/pending`: the locked limits give `cells = 172000`, twice the block's
86,000 (the die holds two copies), so the size bar is looser than the requirement. The
floorplan check's last open item, the served cells of u_rx_fifo1.u_ram0 centred on its
west edge, was closed in run route-5b by holding the FIFO read registers in their
channels at placement (`runs/route_fifo_channels.rst`).

Known deviations, kept and measured (plan, sections 5.1 and 12): the macro inputs of the
reorder banks, the row map and the FIFO register files pass a few gates after their
registers. The sign-off command's IR analysis gives each macro its Liberty power
plus the locked macro power, 8.83 mW for a 64x64 register file (7.83 mW from Liberty and
1.0 mW locked) and 10.09 mW for a 256x256 SRAM (4.09 and 6.0) in run signoff-3, so the
drop figure is pessimistic against the requirements' macro powers. The whole sign-off
takes about three hours, most of it in the constraint audits.

## Use

The project needs the machine's installed tools: the sign-off command `signoff`, the
synthesis, place-and-route, simulation and equivalence tools named in `tools/README.rst`
(with their versions and the step each one runs), OpenROAD, KLayout and Verilator, the
ASAP7 platform under `$FLOW_HOME/platforms/asap7`, and Python 3. `make model` also needs
Debian's `rumur` package.

| Command | What it does |
|---|---|
| `make ci` | The test command: sign-off function checks on the RTL (bench, mutants, coverage), synthesis, the flow to GDS, the early sign-off on the placed DEF, and the project's own checks: floorplan, routed layout, clock insertion and skew, scan shift, capture pulses, cell mix, four-state reset and equivalence (31 minutes in run ci-ffc6d64, beside a sign-off run) |
| `make synth` | Synthesis into `build/synth/egx.v` |
| `make flow-gds` | The flow from floorplan to the merged GDS in `build/flow/` |
| `make handoff` | GDS, LEF in pin order, Liberty of each corner, netlist, SPEF and the SDC of each mode in `build/handoff/` |
| `make flow-final-picture` | The layout picture of the routed design |
| `make model` | The Murphi protocol models (outside CI) |
| `make signoff` | Everything that `make all` builds, the project's own checks and the whole sign-off run (`SIGNOFF_FLAGS`, default `-j 6`); fails if either part misses. The sign-off part took 155 minutes at `-j 6` (run signoff-5; 173 in run signoff-3) and 190 at `-j 4` (run signoff-4), most of it in the constraint audits |

Each stage is redone only when the content of its inputs changes. `build/` is never
committed; CI starts from an empty one.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file |
| `tb/` | Testbench, link partner and fabric models; `tb/macros/` holds the SRAM behaviour models |
| `model/` | Python reference model and case generator |
| `tests/cases/` | Case files written by `model/make_cases.py`, and the protocol models' counterexamples |
| `formal/` | Murphi models |
| `constraints/` | SDC of the func, shift and capture modes |
| `flow/` | Layout stages (Tcl) and floorplan, pin and scan scripts (Python) |
| `checks/` | The project's own checks: floorplan, routed layout, clock insertion and skew, scan shift, capture pulses, cell mix, four-state simulation |
| `tools/` | Everything specific to the synthesis, layout, simulation and equivalence tools |
| `signoff/` | Sign-off configuration, the locked limits and the pending list |
| `doc/` | Specification, interface, review table and integration notes |
| `runs/` | Table of flow runs and run records |
