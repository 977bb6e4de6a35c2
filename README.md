# Gaugeglass-EGX

Gaugeglass-EGX (`egx`) is the gradient exchange engine of a training accelerator's
scale-up endpoint. In the backward pass it reverses a mixture-of-experts layer's
forward all-to-all: it reads output-gradient rows from the tensor fabric, sends each
row to the device of its expert over four 256-bit credit-based link planes, and writes
the input gradients that come back into the fabric in token order, flagging each chunk
complete so that expert compute overlaps the transfer. It is one flat ASAP7 block at a
1.475 GHz core clock with 48 SRAM macros, and two copies sit on each die.

![egx after routing](doc/egx_layout.png)

The picture shows release 1.1 after routing (503 x 186 um core, drawn by
`flow/picture.tcl` from the final DEF of run signoff-8's build of commit cb79e44, which
equals run signoff-9's byte for byte): the reorder banks and the split, credit and row map tables in the
north row, the 32 link FIFO register files in stacks of two facing their FIFOs' channels,
and the port band along the south edge, which abuts the switch.

## Releases

Releases are named by commit; the repository keeps no tags. The table below lists them.

| Release | Commit | Sign-off | Content |
|---|---|---|---|
| 1.0 | 0360a9e | run signoff-6: SIGNOFF PASS, 28 passed, 6 not applicable (`runs/release_1_0.rst`) | first full release |
| 1.1 | 970969b | run signoff-9: SIGNOFF PASS, 29 passed, 5 not applicable (`runs/release_1_1.rst`) | fix of review finding R4-1 as a functional ECO on release 1.0's routed layout (`runs/func_eco_1_1.rst`) |

**Current release: 1.1.** It is commit 970969b: `make signoff SIGNOFF_FLAGS="-j 6 --record"`
in a clean checkout of it (run signoff-9) rebuilt the block to GDS and the hand-off views,
passed every project check, and ended in SIGNOFF PASS in func, shift and capture at every
corner. Later commits change only the run records and documents.
Its layout is release 1.0's, rebuilt byte for byte to the stage 9_eco, with 80 cells added
and 137 nets rerouted by the functional ECO; no other cell moved, and the hand-off LEF is
unchanged. The figures of the table below are release 1.1's, from run signoff-9, except
where a row names another run. Release 1.0 (commit 0360a9e, run signoff-6) is kept at its
commit.

## Targets and results

Each figure names the run that produced it; runs are listed in `runs/runs.rst`. Run
signoff-9 is the whole sign-off of release 1.1, and signoff-6 that of release 1.0. Route runs give the flow's own extracted
figures.

| Target (requirements) | Limit | Measured | Run |
|---|---|---|---|
| Setup at SS with OCV, func | WNS >= 0 | +23.4 ps at SS, +138.7 at TT, +194.3 at FF; flow at SS after the ECO stage: core_clk +9.64 ps, link_clk +65.38 ps | signoff-9 |
| Hold, func | >= 0 at every corner | +8.3 ps at FF, +13.8 at TT, +20.4 at SS | signoff-9 |
| Setup and hold, shift | >= 0 | setup +106.8 ps at SS, hold +8.3 ps at FF | signoff-9 |
| Setup and hold, capture | >= 0 | setup +23.4 ps at SS, hold +8.3 ps at FF | signoff-9 |
| Insertion delay at the port registers | at most 380 ps | core 342.7 ps, link 271.5 ps at SS (265.0 and 211.6 at TT, 224.1 and 179.7 at FF) | `make check-clock` in signoff-9 |
| Clock skew at the port registers | at most 60 ps | core 23.8 ps, link 17.1 ps at SS (22.2 and 15.6 at TT, 22.1 and 14.9 at FF) | `make check-clock` in signoff-9 |
| Static IR drop per rail at SS | at most 3 % (18.9 mV); block share 2 % (12.6 mV) | VDD 9.29 mV (1.47 %), VSS 10.8 mV (1.71 %) | signoff-9 |
| Power at SS, sustained workload | none | 481.9 mW, 417.5 mW of it macros | signoff-9 |
| Die area | at most 97,000 um2 (goal), outline fixed | 96,581 um2, die 507.384 x 190.350 um | signoff-9 |
| Cells | about 86,000 (estimate), at most 172,000 synthesized | 92,211 after synthesis of the release 1.1 RTL at 24 tracker entries, 7 % over the estimate; 124,943 in the final netlist with buffers and delay cells | signoff-9 |
| Tracker entries | 24 to 80 (planned 64) | 24, since 64 entries gave 111,563 cells | synth-sizing |
| SLVT share | at most 35 % of cells | 3.3 % of the final netlist | `make check-cells` in signoff-9 |
| Start utilization and outline | 60 %, about 2.7:1 | 60.0 % at the floorplan with the scan swap counted, core 503.064 x 186.030 um (2.70:1) | signoff-9 |
| Signal layers | M1 to M7 | M2 to M7 | signoff-9 |
| Global route overflow | none | 0 | ir-a2 |
| Router DRC | none | 0 violations after the functional ECO stage | signoff-9 |
| DRC and LVS of the GDS | clean | pass; no judged marker in the default draw and in three further seeds drawn on signoff-8's equal GDS, 443 of 1,020 windows drawn at least once | signoff-9, `runs/release_1_1.rst` |
| Transmit link utilization | 100 % | 100 % | signoff-9 (bench run workload) |
| Receive link utilization | 100 % | 100 % | signoff-9 (bench run workload) |
| Capture pulses | exactly two per fast domain, none in shift | two at each of the 13 branch gates, none from the fast clocks in shift | `make check-capture` in signoff-9 |
| Scan chains | one domain each, at most 400 flops | 80 chains, 28,237 flops, 128 to 359 a chain, flushed in the final netlist | `make check-scan` in signoff-9 |
| Four-state reset | no control output unknown, planes off and on | pass | `make check-xprop` in signoff-9 |
| Equivalence | final netlist equal to the RTL | equivalent, through the synthesized netlist; sign-off's equiv, rtl and frozen pass | `make equiv-final` and sign-off in signoff-9 |
| Mutants | 85 % of 30, 70 % of 20 in control | 28 of 30, 20 of 20; both survivors are equivalent mutants (plan, section 12) | signoff-9 |
| Coverage | 90 % of lines and branches | 99.2 % of lines, 97.8 % of branches | signoff-9 |
| Sign-off in func, shift and capture | SIGNOFF PASS | SIGNOFF PASS (29 checks passed, 5 not applicable) | signoff-9 |

## Status

The RTL is frozen at commit 6905531 (plan, section 12). From there on an RTL change
needs a reason from a sign-off report, a review finding or a failing test, written in
its commit. No RTL changed for release 1.0. Release 1.1 changes the packer, the
register block and their wiring for review finding R4-1, whose runs failed on the frozen
RTL, and goes into release 1.0's routed layout as a functional ECO.

Closed: the specification (`doc/plan.rst`, `doc/interface.rst`) and review table
(`doc/design_review.rst`), the protocol models (`make model`), the full RTL with the
tracker at 24 entries, the testbench and reference model, the constraints of all three
modes, synthesis, the flow from floorplan to GDS with every mode timed from the clock
tree on, a scripted ECO stage, and the hand-off views with their integration notes
(`doc/integration.rst`). The outline is fixed at the RTL freeze (plan, section 10.1).
The static drop at SS is within the block's share after the supply grid work of runs
ir-a1 and ir-a2 (`runs/route_ir_grid.rst`).

Open: nothing in `signoff/pending`. Review finding R4-1 (`doc/design_review.rst`), an
abort that left up to two queued segments in the packer, is closed by release 1.1 (an
RTL change after the freeze, above).

Known deviations and weaknesses, kept and measured:

- The macro inputs of the reorder banks, the row map and the FIFO register files pass a
  few gates after their registers (plan, sections 5.1 and 12).
- The IR analysis gives each macro its Liberty power plus the locked macro power, 8.84 mW
  for a 64x64 register file (7.84 mW from its typical-only view and 1.0 mW locked), so the
  drop figure rests on those views (plan, section 10.5).
- The flow up to 9_eco repairs slew with each mode's case analysis applied, so a net that
  case analysis holds constant gets no slew repair there. Run ir-a1 left one such
  test_mode net at 0.77 ns against 0.32 ns. Since release 1.1 the functional ECO stage
  checks and repairs slew and load on every net with the functional mode's case analysis
  taken off; it found no net over a limit.
- The hand-off SPEF is the flow's extraction. With it, the hand-off SDCs in a plain
  timer read 5 to 6 ps less setup slack at SS than the sign-off's own extraction gives
  (`make check-handoff-sdc` against run signoff-6, `runs/release_1_0.rst`).
- The abort runs count the state "header on the link before its payload" but do not
  require it, since a header now waits for its segment's first beat; and an abort during
  a link reset allows up to two segments fewer in SEGMENTS_SENT than had begun, since the
  reset drops the segment that each pair was writing (`runs/release_1_1.rst`, section 7).
- The whole sign-off takes 5 h 18 min (19,078 s) on this machine's 2.0 GHz cores (run signoff-9), most of it
  in the constraint audits, which the sign-off runs two at a time.

## Use

The project needs the machine's installed tools: the sign-off command `signoff`, the
synthesis, place-and-route, simulation and equivalence tools named in `tools/README.rst`
(with their versions and the step each one runs), OpenROAD, KLayout and Verilator, the
ASAP7 platform under `$FLOW_HOME/platforms/asap7`, and Python 3. `make model` also needs
Debian's `rumur` package.

| Command | What it does |
|---|---|
| `make ci` | The test command: sign-off function checks on the RTL (bench, mutants, coverage), synthesis, the flow to GDS, the early sign-off on the placed DEF, the hand-off views, and the project's own checks: floorplan, routed layout, clock insertion and skew, scan shift, capture pulses, cell mix, four-state reset, equivalence, and the hand-off LEF, chain table and SDCs (31 minutes in run ci-ffc6d64 before the hand-off checks joined) |
| `make synth` | Synthesis into `build/synth/egx.v`; `make synth-base` synthesizes the layout's base, release 1.0's RTL, into `build/synth_base/egx.v` |
| `make flow-gds` | The flow from floorplan to the merged GDS in `build/flow/`: release 1.0's layout up to the stage 9_eco, then the functional ECO stage 10_func_eco (`make flow-func-eco`), fill and the GDS |
| `make check-abort-mutants` | Eleven hand mutants of the abort logic against the abort runs of both benches |
| `make handoff` | GDS, LEF in pin order, Liberty at SS, TT and FF, netlist, SPEF, a standalone SDC of each mode and the scan chain table in `build/handoff/` (`doc/integration.rst`, section 2) |
| `make check-handoff-views check-handoff-sdc` | The hand-off LEF against the pin order, ports and die, the chain table traced again, and each hand-off SDC read in a fresh plain timer session at SS and FF |
| `make ir-probe` | The sign-off's static drop analysis repeated on a sign-off run's layout and power (`IR_PROBE_RUN`), with the grid of the settings rebuilt on it when `IR_PROBE_REGRID=1`, and the current by layer around the worst pin |
| `make flow-final-picture` | The layout picture of the routed design |
| `make model` | The Murphi protocol models (outside CI) |
| `make signoff` | Everything that `make all` builds, the project's own checks and the whole sign-off run (`SIGNOFF_FLAGS`, default `-j 6`); fails if either part misses. The sign-off part took 176 minutes at `-j 6` beside other runs (run signoff-6; 155 in run signoff-5) and 190 at `-j 4` (run signoff-4), most of it in the constraint audits, and the whole make 205 minutes. In run signoff-9, alone on the machine, the sign-off part took 5 h 18 min (19,078 s) and the whole make 379 minutes |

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
| `eco/` | Functional ECO of release 1.1: release 1.0's changed RTL files, the patch and its generator (`eco/README.rst`) |
| `checks/` | The project's own checks: floorplan, routed layout, clock insertion and skew, scan shift, capture pulses, cell mix, four-state simulation, hand-off views, hand mutants of the abort logic |
| `tools/` | Everything specific to the synthesis, layout, simulation and equivalence tools |
| `signoff/` | Sign-off configuration, the locked limits and the pending list |
| `doc/` | Specification, interface, review table and integration notes |
| `runs/` | Table of flow runs and run records |
