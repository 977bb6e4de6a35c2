# Gaugeglass-EGX

Gaugeglass-EGX (`egx`) is the gradient exchange engine of a training accelerator's
scale-up endpoint. In the backward pass it reverses a mixture-of-experts layer's
forward all-to-all: it reads output-gradient rows from the tensor fabric, sends each
row to the device of its expert over four 256-bit credit-based link planes, and writes
the input gradients that come back into the fabric in token order, flagging each chunk
complete so that expert compute overlaps the transfer. It is one flat ASAP7 block at a
1.475 GHz core clock with 48 SRAM macros, and two copies sit on each die.

![egx after placement](doc/egx_placed.png)

The picture shows run place-24 after placement (499 x 185 um core): the reorder banks
and the split, credit and row map tables in the north row, the 32 link FIFO register
files in stacks of two, and the port band along the south edge, which abuts the
switch. It was drawn by `flow/picture.tcl` from the placed DEF.

**The design is not signed off.** The flow reaches placement; the clock trees,
routing, GDS and the whole sign-off run are still open (see Status).

## Targets and results

Each figure names the run that produced it; runs are listed in `runs/runs.rst`.

| Target (requirements) | Limit | Measured | Run |
|---|---|---|---|
| Core clock, setup at SS with OCV | 677.966 ps, WNS >= 0 | WNS -133 ps, TNS -23.2 ns at placement (ideal clocks) | place-24 |
| Link clock, setup at SS | 714.286 ps, WNS >= 0 | WNS +78 ps at placement | place-24 |
| Hold at FF | >= 0 | -6.6 ps at placement, ideal clocks (slow corner only) | place-24 |
| Cells | about 86,000 | 86,634 after synthesis (24 tracker entries) | place-24 |
| Tracker entries | 24 to 80 (planned 64) | 24, the count nearest 86,000 cells | synth-sizing |
| SLVT share | at most 35 % of cells | 3.8 % after synthesis | place-24 |
| Start utilization and outline | 60 %, about 2.7:1 | 60 % at the floorplan, core 499.4 x 184.7 um (2.70:1) | place-24 |
| Transmit link utilization | 100 % | 100 % | bench run workload |
| Receive link utilization | 100 % | 100 % | bench run workload |
| Register-port table access | stated in the specification | 38 ns an access | bench run workload |
| Insertion delay, core and link | at most 380 ps | not measured (no clock tree yet) | |
| Clock skew at port registers | at most 60 ps | not measured (no clock tree yet) | |
| Static IR drop per rail | at most 3 % | not measured | |
| Signal layers | M1 to M7 | set in the flow; no routing yet | |
| Sign-off in func, shift and capture | SIGNOFF PASS | not run; the early sign-off passes on the placed DEF | place-24 |
| Capture pulses | exactly two per fast domain, none in shift | not yet simulated on the netlist | |

## Status

Closed: the specification (`doc/plan.rst`, `doc/interface.rst`) and review table
(`doc/design_review.rst`), the protocol models (`make model`), the full RTL with the
tracker at 24 entries, the testbench and reference model, the constraints of all three
modes, synthesis, and the flow through placement with scan chains on a floorplan drawn
from the data flow.

Open, each listed in `signoff/pending` where a check sees it:

- Three testbench runs fail on the RTL (reset_link, reset_reg, late_enable); each is
  traced to one cause in the RTL.
- Setup timing at placement misses the core clock by 133 ps; the path groups and their
  RTL fixes are in `runs/place_baseline.rst`.
- Clock trees, routing, GDS, hand-off views, the whole sign-off run, mutants and
  coverage.
- The locked limits give `cells = 172000`, twice the block's 86,000 (the die holds two
  copies), so the size bar is looser than the requirement.

## Use

The project needs the machine's installed tools: the sign-off command `signoff`, the
synthesis, place-and-route, simulation and equivalence tools named in `tools/README.rst`
(with their versions and the step each one runs), OpenROAD, KLayout and Verilator, the
ASAP7 platform under `$FLOW_HOME/platforms/asap7`, and Python 3. `make model` also needs
Debian's `rumur` package.

| Command | What it does |
|---|---|
| `make ci` | The test command: sign-off function checks on the RTL, synthesis, the flow through placement, the early sign-off on the placed DEF and the floorplan check |
| `make synth` | Synthesis into `build/synth/egx.v` |
| `make flow-place` | Floorplan, pins, power grid, scan and placement into `build/flow/` |
| `make flow-picture` | The layout picture of the placed design |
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
| `checks/` | The project's own checks (floorplan and scan targets, four-state simulation) |
| `tools/` | Everything specific to the synthesis, layout, simulation and equivalence tools |
| `signoff/` | Sign-off configuration, the locked limits and the pending list |
| `doc/` | Specification, interface, review table and integration notes |
| `runs/` | Table of flow runs and run records |
