# Gaugeglass-EGX

Gaugeglass-EGX (`egx`) is the gradient exchange engine of a training accelerator's
scale-up endpoint. In the backward pass it reverses a mixture-of-experts layer's
forward all-to-all: it reads output-gradient rows from the tensor fabric, sends each
row to the device of its expert over four 256-bit credit-based link planes, and writes
the input gradients that come back into the fabric in token order, flagging each chunk
complete so that expert compute overlaps the transfer. It is one flat ASAP7 block at a
1.475 GHz core clock with 48 SRAM macros, and two copies sit on each die.

![egx after routing](doc/egx_layout.png)

The picture shows run route-1 after routing (503 x 186 um core): the reorder banks
and the split, credit and row map tables in the north row, the 32 link FIFO register
files in stacks of two facing their FIFOs' channels, and the port band along the south
edge, which abuts the switch. It was drawn by `flow/picture.tcl` from the final DEF.

**The design is not signed off.** The flow reaches GDS and the hand-off views, and the
functional mode meets timing at every corner, but the first whole sign-off run
(signoff-1, on route-1's layout) left shift-mode hold, one capture-mode setup path, slew
and port buffers, and static IR drop open. Each stands in `signoff/pending` with its
figure.

## Targets and results

Each figure names the run that produced it; runs are listed in `runs/runs.rst`. Figures
of the route runs come from the flow's own extraction; signoff-1 is the sign-off
command's whole run on route-1's layout.

| Target (requirements) | Limit | Measured | Run |
|---|---|---|---|
| Setup at SS with OCV, func | WNS >= 0 | func mode met at SS, TT and FF; flow at SS: core_clk +6.0 ps, link_clk +104.3 ps | signoff-1, route-2b |
| Hold, func | >= 0 at every corner | met at SS, TT and FF; flow at FF: core_clk +9.98 ps after the ECO stage | signoff-1, route-2b |
| Setup and hold, shift and capture | >= 0 | shift hold -0.114 ns (180 endpoints), capture setup -0.068 ns (controller to gate enables) | signoff-1 |
| Insertion delay at the port registers | at most 380 ps | core 342.2 ps, link 280.0 ps at SS (224.9 and 184.6 at FF) | route-2b, `make check-clock` |
| Clock skew at the port registers | at most 60 ps | core 24.0 ps, link 21.1 ps at SS | route-2b, `make check-clock` |
| Static IR drop per rail | at most 3 % | 4.56 % VDD, 4.26 % VSS | signoff-1 |
| Cells | about 86,000 | 92,099 after synthesis at 24 tracker entries, the smallest legal size | route-2b |
| Tracker entries | 24 to 80 (planned 64) | 24, since 64 entries gave 111,563 cells | synth-sizing |
| SLVT share | at most 35 % of cells | 2.7 % after synthesis, 3.8 % of the final netlist | route-2b, `make check-cells` |
| Start utilization and outline | 60 %, about 2.7:1 | 60 % at the floorplan, core 503.1 x 186.0 um (2.70:1) | route-2b |
| Signal layers | M1 to M7 | M2 to M7 | route-2b |
| Router DRC | none | 0 violations | route-2b |
| Transmit link utilization | 100 % | 100 % | bench run workload |
| Receive link utilization | 100 % | 100 % | bench run workload |
| Capture pulses | exactly two per fast domain, none in shift | two at each of the 13 branch gates, none from the fast clocks in shift | route-1, `make check-capture` |
| Scan chains | one domain each, at most 400 flops | 80 chains, 28,236 flops, longest 398 | route-1, `make check-scan` |
| Equivalence | final netlist equal to the RTL | equivalent, 9,906 compare points; sign-off's equiv and rtl pass | `make equiv-final`, signoff-1 |
| Mutants | 85 % of 30, 70 % of 20 in control | 28 of 30, 20 of 20 | function checks |
| Coverage | 90 % of lines and branches | 99.6 % of lines, 97.1 % of branches | function checks |
| Sign-off in func, shift and capture | SIGNOFF PASS | not passed | signoff-1 |

In run signoff-1 these checks passed: design, bench, coverage, size, structure, equiv,
rtl, crossings, placement, macros, grid, power, parasitics and corners. Slack,
electrical, IR, routing (one marker, since removed in route-2b) and the netlist
simulations failed; the netlist simulations failed only on a power-up check of the
testbench that judged the ports two edges into a reset from a random state, which the
testbench now judges from the eighth edge. DRC and LVS read no GDS in that run.

## Status

Closed: the specification (`doc/plan.rst`, `doc/interface.rst`) and review table
(`doc/design_review.rst`), the protocol models (`make model`), the full RTL with the
tracker at 24 entries, the testbench and reference model (all twelve runs pass), the
constraints of all three modes, synthesis, and the flow from floorplan to GDS, with a
scripted ECO stage and the hand-off views.

Open, each in `signoff/pending` with its figure: shift-mode hold, the capture-mode path
from the clock controller to the gate enables, scan-enable slew and port buffers, static
IR drop, and DRC and LVS on a whole run. The locked limits give `cells = 172000`, twice
the block's 86,000 (the die holds two copies), so the size bar is looser than the
requirement; that is listed too.

## Use

The project needs the machine's installed tools: the sign-off command `signoff`, the
synthesis, place-and-route, simulation and equivalence tools named in `tools/README.rst`
(with their versions and the step each one runs), OpenROAD, KLayout and Verilator, the
ASAP7 platform under `$FLOW_HOME/platforms/asap7`, and Python 3. `make model` also needs
Debian's `rumur` package.

| Command | What it does |
|---|---|
| `make ci` | The test command: sign-off function checks on the RTL (bench, mutants, coverage), synthesis, the flow to GDS, the early sign-off on the placed DEF, and the floorplan, routed-layout, clock, scan, capture, cell and equivalence checks |
| `make synth` | Synthesis into `build/synth/egx.v` |
| `make flow-gds` | The flow from floorplan to the merged GDS in `build/flow/` |
| `make handoff` | GDS, LEF in pin order, Liberty of each corner, netlist, SPEF and the SDC of each mode in `build/handoff/` |
| `make flow-final-picture` | The layout picture of the routed design |
| `make model` | The Murphi protocol models (outside CI) |
| `make signoff` | The whole sign-off run on the last layout |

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
