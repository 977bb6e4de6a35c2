# Gaugeglass-EGX

Gaugeglass-EGX (`egx`) is the gradient exchange engine of a training accelerator's
scale-up endpoint. In the backward pass it reverses a mixture-of-experts layer's
forward all-to-all: it reads output-gradient rows from the tensor fabric, sends each
row to the device of its expert over four 256-bit credit-based link planes, and writes
the input gradients that come back into the fabric in token order, flagging each chunk
complete so that expert compute overlaps the transfer. It is one flat ASAP7 block at a
1.475 GHz core clock with 48 SRAM macros, and two copies sit on each die.

![egx after routing](doc/egx_layout.png)

The picture shows release 1.2 after routing (503 x 186 um core, drawn by
`flow/picture.tcl` from the final DEF of run route-8, the build that run signoff-10
signs off): the reorder banks and the split, credit and row map tables in the
north row, the 32 link FIFO register files in stacks of two facing their FIFOs' channels,
and the port band along the south edge, which abuts the switch.

## Releases

Releases are named by commit; the repository keeps no tags. The table below lists them.

| Release | Commit | Sign-off | Content |
|---|---|---|---|
| 1.0 | 0360a9e | run signoff-6: SIGNOFF PASS, 28 passed, 6 not applicable (`runs/release_1_0.rst`) | first full release |
| 1.1 | 970969b | run signoff-9: SIGNOFF PASS, 29 passed, 5 not applicable (`runs/release_1_1.rst`) | fix of review finding R4-1 as a functional ECO on release 1.0's routed layout (`runs/func_eco_1_1.rst`) |
| 1.2 | 2746ae0 | run signoff-10: SIGNOFF PASS, 28 passed, 6 not applicable (`runs/release_1_2.rst`) | fixes of review findings R5-1 to R5-3, laid out anew from the RTL |

**Current release: 1.2.** It is commit 2746ae0. Run signoff-10 is its whole sign-off:
`make signoff SIGNOFF_FLAGS="-j 9 --record"` in a clean clone of it, with the build folder
of run route-8 (the same commit's `make all`) copied in, so that the make found every
stage current. The project's own checks passed, and the sign-off part, started again with
the specification's lock beside the clone, ended in SIGNOFF PASS in func, shift and
capture at every corner. Commits ee099a6 and ca976d5 then widen one bench case of the early-grant test, so that it
catches two of the three mutants that the run left alive (runs fn-11 and fn-13, Open
below); the RTL and layout are unchanged, and later commits change only the run records
and documents. Release 1.2 is laid out anew from its RTL by the flow
of release 1.1's base layout, with the same floorplan scripts, outline and pin order. The
figures of the table below are release 1.2's, from runs signoff-10 and route-8, except
where a row names another run. Releases 1.0 (commit 0360a9e, run signoff-6) and 1.1
(commit 970969b, run signoff-9) are kept at their commits.

## Targets and results

Each figure names the run that produced it; runs are listed in `runs/runs.rst`. Run
signoff-10 is the whole sign-off of release 1.2, signoff-9 that of release 1.1 and
signoff-6 that of release 1.0. Route runs give the flow's own extracted figures.

| Target (requirements) | Limit | Measured | Run |
|---|---|---|---|
| Setup at SS with OCV, func | WNS >= 0 | +14.3 ps at SS, +132.3 at TT, +190.5 at FF; flow at SS after the final stage: core_clk +2.69 ps, link_clk +86.07 ps | signoff-10, route-8 |
| Hold, func | >= 0 at every corner | +9.2 ps at FF, +16.6 at TT, +21.4 at SS | signoff-10 |
| Setup and hold, shift | >= 0 | setup +74.2 ps at SS, hold +9.2 ps at FF | signoff-10 |
| Setup and hold, capture | >= 0 | setup +14.3 ps at SS, hold +9.2 ps at FF | signoff-10 |
| Insertion delay at the port registers | at most 380 ps | core 345.9 ps, link 272.1 ps at SS (267.7 and 212.4 at TT, 228.0 and 181.9 at FF) | `make check-clock` in signoff-10 |
| Clock skew at the port registers | at most 60 ps | core 27.7 ps, link 14.9 ps at SS (25.3 and 14.6 at TT, 26.0 and 15.5 at FF) | `make check-clock` in signoff-10 |
| Static IR drop per rail at SS | at most 3 % (18.9 mV); block share 2 % (12.6 mV) | VDD 12.1 mV (1.92 %), VSS 13.1 mV (2.07 %): within the limit, VSS 0.5 mV over the block's share (Open, below) | signoff-10 |
| Power at SS, sustained workload | none | 482.6 mW, 417.5 mW of it macros | signoff-10 |
| Die area | at most 97,000 um2 (goal), outline fixed | 96,581 um2, die 507.384 x 190.350 um | signoff-10 |
| Cells | about 86,000 (estimate), at most 172,000 synthesized | 93,028 after synthesis of the release 1.2 RTL at 24 tracker entries, 8 % over the estimate; 126,535 in the final netlist with buffers and delay cells | route-8, signoff-10 |
| Tracker entries | 24 to 80 (planned 64) | 24, since 64 entries gave 111,563 cells | synth-sizing |
| SLVT share | at most 35 % of cells | 4.2 % of the final netlist | `make check-cells` in signoff-10 |
| Start utilization and outline | 60 %, about 2.7:1 | 60.1 % at the floorplan with the scan swap counted, core 503.064 x 186.030 um (2.70:1) | route-8 |
| Signal layers | M1 to M7 | M2 to M7 | signoff-10 |
| Global route overflow | none | 0 | route-8 |
| Router DRC | none | 0 violations in the reports of 8_route and 9_eco, read by `make check-routed` | signoff-10 |
| DRC and LVS of the GDS | clean | pass; no judged marker in the default draw and in three further seeds, each 204 of 1,020 windows (their union was not counted) | signoff-10, `runs/release_1_2.rst` |
| Transmit link utilization | 100 % | 100 % | signoff-10 (bench run workload) |
| Receive link utilization | 100 % | 100 % | signoff-10 (bench run workload) |
| Capture pulses | exactly two per fast domain, none in shift | two at each of the 13 branch gates, none from the fast clocks in shift | `make check-capture` in signoff-10 |
| Scan chains | one domain each, at most 400 flops | 80 chains, 28,373 flops, 128 to 360 a chain, flushed in the final netlist | `make check-scan` in signoff-10 |
| Four-state reset | no control output unknown, planes off and on | pass | `make check-xprop` in signoff-10 |
| Equivalence | final netlist equal to the RTL | equivalent, through the synthesized netlist; sign-off's equiv and rtl pass | `make equiv-final` and sign-off in signoff-10 |
| Mutants | 85 % of 30, 70 % of 20 in control | 28 of 30, 17 of 20 in control with 1 proved equivalent (signoff-10); with commit ca976d5's bench 28 of 30 and 19 of 20 (fn-13). Survivors 6 and 10 are release 1.0's equivalent mutants (plan, section 12), and 101 lies in the tracker's new check of early grants (Open, below) | signoff-10, fn-13 |
| Coverage | 90 % of lines and branches | 99.2 % of lines, 98.0 % of branches | signoff-10 |
| Sign-off in func, shift and capture | SIGNOFF PASS | SIGNOFF PASS (28 checks passed, 6 not applicable) | signoff-10 |

## Status

The RTL is frozen at commit 6905531 (plan, section 12). From there on an RTL change
needs a reason from a sign-off report, a review finding or a failing test, written in
its commit. No RTL changed for release 1.0. Release 1.1 changes the packer, the
register block and their wiring for review finding R4-1, whose runs failed on the frozen
RTL, and goes into release 1.0's routed layout as a functional ECO. Release 1.2 changes
the credit unit, the tracker, the register block and their wiring for review findings R5-1
to R5-3, whose tests failed on release 1.1's RTL, and is laid out anew.

Closed: the specification (`doc/plan.rst`, `doc/interface.rst`) and review table
(`doc/design_review.rst`), the protocol models (`make model`), the full RTL with the
tracker at 24 entries, the testbench and reference model, the constraints of all three
modes, synthesis, the flow from floorplan to GDS with every mode timed from the clock
tree on, a scripted hold ECO stage, and the hand-off views with their integration notes
(`doc/integration.rst`). The outline is fixed at the RTL freeze (plan, section 10.1).
The supply grid comes from runs ir-a1 and ir-a2 (`runs/route_ir_grid.rst`), and the
static drop at SS is within the 3 % limit.

Open: nothing in `signoff/pending`. Review findings R5-1 to R5-3 (`doc/design_review.rst`),
a lost early grant, a chunk of more than 8,192 rows flagged complete and a register read
of 0 at a core reset, are closed by release 1.2 (RTL changes after the freeze, above).
Open: release 1.2's static drop on VSS at SS is 13.1 mV (2.07 %, run signoff-10), within
the 3 % limit but 0.5 mV over the block's 2 % share of it (`doc/integration.rst`, section
4), at a clock leaf buffer at (87.9, 31.9) um. The supply grid is release 1.1's, which
kept the drop at 10.8 mV on release 1.0's placement, and it was not reworked for the new
placement; until it is, the chip's share on VSS is 5.8 mV.
Open: control mutant 101 of the tracker's new check of early grants survives the
testbench (runs signoff-10 and fn-13): the valid qualifier of the split word capture stuck
at 1. It matters only when another split unit operation with the same word index follows
the allocation's read within three cycles, which no test arranges, so it needs a better
test. Mutants 91 and 107, which signoff-10 also left alive, are caught since commit
ca976d5 (run fn-13).

Known deviations and weaknesses, kept and measured:

- The macro inputs of the reorder banks, the row map and the FIFO register files pass a
  few gates after their registers (plan, sections 5.1 and 12).
- The IR analysis gives each macro its Liberty power plus the locked macro power, 8.84 mW
  for a 64x64 register file (7.84 mW from its typical-only view and 1.0 mW locked), so the
  drop figure rests on those views (plan, section 10.5).
- The flow repairs slew with each mode's case analysis applied, so a net that case
  analysis holds constant gets no slew repair. Run ir-a1 left one such test_mode net at
  0.77 ns against 0.32 ns. The functional ECO stage of release 1.1 checked every net
  without case analysis and found none over a limit; release 1.2's layout has no such
  stage, and its nets were not checked without case analysis.
- The hand-off SPEF is the flow's extraction. With it, the hand-off SDCs in a plain
  timer read 5 to 6 ps less setup slack at SS than the sign-off's own extraction gives
  (`make check-handoff-sdc` against run signoff-6, `runs/release_1_0.rst`).
- The credit unit cannot tell a run without rows from one with rows, so a grant of
  transfer N+1 that breaks rule L8 on a run with rows after the start of N is flagged
  only when the chunk is allocated (interface specification, section 3.7), and chunk c
  of N then waits for a grant that its record no longer holds.
- Three of the twelve bench runs run a second test after their own, because the
  sign-off takes at most twelve: reset_reg with csr_read_core_reset, grant_order with
  early_grant_empty_run and back_to_back with chunk_over_slots. A second test keeps the
  partner and fabric models' settings that the first left. csr_read_core_reset lets an
  acknowledge come up to the fourth `reg_clk` edge of a core reset and leaves the clearing
  and link_up bits of STATUS free. chunk_over_slots lengthens its run by about 385 us of
  simulated time.
- The abort runs count the state "header on the link before its payload" but do not
  require it, since a header now waits for its segment's first beat; and an abort during
  a link reset allows up to two segments fewer in SEGMENTS_SENT than had begun, since the
  reset drops the segment that each pair was writing (`runs/release_1_1.rst`, section 7).
- The sign-off part takes 1 h 52 min at `-j 9` (run signoff-10), most of it in the three
  constraint audits, which take about 1 h 20 min each.

## Use

The project needs the machine's installed tools: the sign-off command `signoff`, the
synthesis, place-and-route, simulation and equivalence tools named in `tools/README.rst`
(with their versions and the step each one runs), OpenROAD, KLayout and Verilator, the
ASAP7 platform under `$FLOW_HOME/platforms/asap7`, and Python 3. `make model` also needs
Debian's `rumur` package.

| Command | What it does |
|---|---|
| `make ci` | The test command: sign-off function checks on the RTL (bench, mutants, coverage), synthesis, the flow to GDS, the early sign-off on the placed DEF, the hand-off views, and the project's own checks: floorplan, routed layout, clock insertion and skew, scan shift, capture pulses, cell mix, four-state reset, equivalence, and the hand-off LEF, chain table and SDCs (31 minutes in run ci-ffc6d64 before the hand-off checks joined) |
| `make synth` | Synthesis into `build/synth/egx.v` |
| `make flow-gds` | The flow from floorplan to the merged GDS in `build/flow/`, through the hold ECO stage 9_eco, fill and the GDS |
| `make check-abort-mutants` | Eleven hand mutants of the abort logic against the abort runs of both benches |
| `make handoff` | GDS, LEF in pin order, Liberty at SS, TT and FF, netlist, SPEF, a standalone SDC of each mode and the scan chain table in `build/handoff/` (`doc/integration.rst`, section 2) |
| `make check-handoff-views check-handoff-sdc` | The hand-off LEF against the pin order, ports and die, the chain table traced again, and each hand-off SDC read in a fresh plain timer session at SS and FF |
| `make ir-probe` | The sign-off's static drop analysis repeated on a sign-off run's layout and power (`IR_PROBE_RUN`), with the grid of the settings rebuilt on it when `IR_PROBE_REGRID=1`, and the current by layer around the worst pin |
| `make flow-final-picture` | The layout picture of the routed design |
| `make model` | The Murphi protocol models (outside CI) |
| `make signoff` | Everything that `make all` builds, the project's own checks and the whole sign-off run (`SIGNOFF_FLAGS`, default `-j 9`); fails if either part misses. In run signoff-10 the own checks took 11 minutes and the sign-off part 6,735 s (1 h 52 min), its three constraint audits side by side; `make all` of the same commit took 27 minutes (run route-8). At `-j 6` the audits ran two at a time and the sign-off part took 5 h 18 min (run signoff-9, on another machine's 2.0 GHz cores) |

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
| `eco/` | Functional ECO of release 1.1: release 1.0's changed RTL files, the patch and its generator (`eco/README.rst`); with `flow/func_eco.tcl` outside the build and CI, run at commit 970969b |
| `checks/` | The project's own checks: floorplan, routed layout, clock insertion and skew, scan shift, capture pulses, cell mix, four-state simulation, hand-off views, hand mutants of the abort logic |
| `tools/` | Everything specific to the synthesis, layout, simulation and equivalence tools |
| `signoff/` | Sign-off configuration, the locked limits and the pending list |
| `doc/` | Specification, interface, review table and integration notes |
| `runs/` | Table of flow runs and run records |
