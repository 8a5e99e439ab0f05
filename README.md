# Egress reassembly buffer

The egress reassembly buffer (ERB) of a router line-card fabric interface chip receives 64-byte
cells from four fabric links, checks their CRC-32, stores them in a 24 KB buffer of four banks
(96 cells each) and chains the cells of each packet by context (64 sources, 4 classes). Complete
packets leave to the egress traffic manager on a 128-bit AXI4-Stream port. It is built on IHP
SG13G2 at 120 MHz in two levels: the top `erb` and the bank partition `erb_bank`, which is hardened
once and placed four times. It holds 19 two-port SRAMs: four 512x32 in each bank and three 256x32
at the top.

![Top placement with the four routed banks](doc/img/erb_place.png)

The picture shows the routed top after the late-kit ECO with its filler (run E3, die 3,595.2 x
2,396.5 um) and the bank after its ECO (run E1) in its four places, stacked between the west and
east strips above a 211.7 um band that holds the two context SRAMs. SRAMs are blue, flops green and
other cells and filler grey. `make picture PICTURE_DIR=build/eco PICTURE_STAGE=final` draws it.

## Status

The design is **not signed off**, because one target, the strips' starting utilization, is missed
after three floorplans and stays listed in `signoff/pending`; the ECO and the hand-off go on from
the best routed databases. Everything else is met before the ECO at commit `5c274db`, and RTL
freeze is declared at commit `9efcb1d`. `make signoff THREADS=8 SIGNOFF_JOBS=2` on a clean checkout
of `5c274db` built both levels from synthesis to GDS and views, `signoff run` gave **SIGNOFF PASS**
for the bank (run S21, 29 checks) and for the top (run S22, 30 checks), both with the locked
outline, and the project's checks passed the scan shift through all fourteen chains, the
four-state check and flat timing in both modes at slow and fast. The floorplan check fails only the
strips. The databases of that run are the starting point of the ECO.

After the ECO both levels give SIGNOFF PASS again, and every target but the same strip row is met.
The late kit is derived by `make late-kit`, and `make eco-erb_bank` and `make eco-erb` take it by
ECO on the final databases of that run, with the scripts of commit `b705f79` (the bank's at
`d99a713`). The bank's ECO (run E1) replaced its 2,761 banned cells and gave **SIGNOFF PASS** (run
S23, 30 checks, frozen included). The top's ECO (run E3) met every slack in two repair rounds and
gave **SIGNOFF PASS** (run S24, 31 checks, frozen and levels included). The project's checks on the
databases after the ECO pass the banned-cell check (none at either level, against 2,761 in the
bank and 11,044 in the top's four bank copies before), the scan shift, flat timing and the
four-state check, and fail the same strip row. The ECO runs were made from the working tree, not
from one `make signoff` of one clean checkout, which release 1.0 needs, so release 1.0 is not
declared.

| Target | Specification | Before the ECO (commit `5c274db`) | After the ECO | State |
|---|---|---|---|---|
| Setup, slow corner (1.08 V, 125 C), 5% OCV, 250 ps | slack >= 0 | bank +0.376 ns (S21); top +0.269 ns (func) and +0.930 ns (shift) (S22) | bank +0.264 ns (S23); top +0.260 ns (func) and +0.411 ns (shift) (S24) | met before and after the ECO |
| Hold, fast corner, 50 ps | slack >= 0 | bank +0.039 ns (S21); top +0.051 ns in both modes (S22) | bank +0.046 ns (S23); top +0.041 ns in both modes (S24) | met before and after the ECO |
| Fabric inputs / credit outputs | 3.75 ns / 3.3 ns | met (S22) | met (S24) | closed |
| Egress outputs / ready input | 4.2 ns / 4.2 ns | met (S22) | met (S24) | closed |
| APB inputs and outputs | 8 ns | met (S22) | met (S24) | closed |
| Flat timing of both levels | slack >= 0 | setup +0.200 ns (func, slow), hold +0.032 ns (fast), both modes pass (F14) | setup +0.184 ns (func, slow), hold +0.038 ns (fast) (E1, E3) | closed |
| Die outline | locked: 1,466,000 um2 bank, 8,616,000 um2 top | 1,465,418 um2 (S21); 8,615,969 um2 (S22) | unchanged (frozen outline, S23 and S24) | closed |
| Partition starting utilization | 56% | bank 56.1% at the floorplan | unchanged | closed |
| Top channels between partitions | at most 30 um | 18.9 um | unchanged | closed |
| Strips of the 3:2 die | start at the banks' utilization | 37.7% (west) and 37.8% (east) at the floorplan, 44.3% and 53.0% in the final database (F14) | 44.3% and 53.0% (E3) | open, listed |
| Static IR drop per rail | 3% in all, 1.5% a level | bank 0.05% (S21); top 0.09% (1.1 mV) (S22) | bank 0.05% (S23); top 0.09% (1.1 mV) (S24) | closed |
| Append latency | at most 7 cycles | 7 (bench `workload`, S21, S22) | RTL unchanged | closed |
| Ingress | 1 word a cycle a link | 1.000 (bench `workload`) | RTL unchanged | closed |
| Egress | 1 beat a cycle | 1.000 (bench `workload`) | RTL unchanged | closed |
| No banned cell after the ECO | none at any level | bank 2,761, top 0 of its own | none (make banned-cells, E1 and E3) | closed |
| Coverage | 90% lines and branches | top 99.0% and 99.2% (S22); bank 100% and 100% (S21) | top 99.0% and 99.2% (S24); bank 100% and 100% (S23) | closed |
| Mutants | 85% all, 70% control | top 86.7% (26 of 30), 80% (S22); bank 86.7%, 80% (S21) | top 86.7%, 80% (S24); bank 86.7%, 80% (S23) | closed |

## Size

The measured areas that set the outline are given in the following table (floorplans of run S21's
bank and run F14's top).

| Figure | erb_bank | erb |
|---|---|---|
| Standard-cell area at the floorplan | 206,401 um2 | 644,849 um2 |
| Macro area | 602,601 um2 (four 512x32) | 288,800 um2 (three 256x32), and the four banks |
| Outline | 2,769.1 x 529.2 um at 56.1% | 3,595.2 x 2,396.5 um (8.62 mm2), 3:2 |
| Strips | | west 517.4 um at 37.7%, east 304.8 um at 37.8% |
| Channels | | 18.9 um, and a 211.7 um band under the stack with the context SRAMs |

Cell counts of commit `5c274db` are given in the following table (logic cells, with buffers and tie
cells counted apart).

| Level | Synthesis | Placement (logic + buffers + ties) | Routed, in sign-off |
|---|---|---|---|
| erb_bank (each) | 7,501 + 554 buffers | 7,501 + 2,207 + 434 = 10,142 | 12,154 (S21); 12,220 after the ECO (S23) |
| erb | 32,857 + 10,121 buffers | 32,857 + 5,814 + 617 = 39,288 | 45,201, and 62,861 with the four banks (S22) |

`CELLS_PER_BANK` is 96, the lowest setting accepted, because it comes nearest 74,000 placed cells
(89,689 at 128). The routed counts include the clock trees, hold buffers and antenna diodes. The
top's units synthesize to 2.2 times their planned 16,100 logic cells, mostly flip-flop storage
with load-enable multiplexers (egress FIFO, context copies, event counters); the specification's
section 3 gives the table by unit.

## Building

Tools: the machine's Yosys (with `read_slang`), OpenROAD, OpenSTA, Verilator, Icarus, KLayout, the
IHP SG13G2 PDK in `$PDK_ROOT`, and the `signoff` command, which is the project's sign-off. `build/`
may be a link to a cache folder.

| Command | What it does |
|---|---|
| `make ci` | the landing checks (the test command): lock, design, bench, coverage and mutants; the bank through global placement with the flow's checks; the floorplan check and its refused case; early sign-off of both levels |
| `make place-<level>` | synthesis, floorplan, power grid and placement of a level (`erb_bank` or `erb`) |
| `make gds-<level>` | then clock tree, global route, detailed route, the post-route timing ECO (`fix`), fill, final database and GDS |
| `make views` | hand-off views of both levels: GDS, LEF, Liberty, netlist, SPEF and SDC |
| `make late-kit` | the late kit derived from the installed one into `build/late_kit` |
| `make eco-<level>` | the late-kit ECO of a level on its signed-off final database, in `build/eco` |
| `make views-eco` | the hand-off views after the ECO, in `build/handoff_eco` |
| `make signoff` | both levels to GDS and views, `signoff run` on the bank and the top, the project's checks, then the same after the ECO |
| `make project-checks` | floorplan check on the final databases, scan shift, flat timing, four-state check, each with its refused case |
| `make project-checks-eco` | the banned-cell check and the same checks on the databases after the ECO |
| `make check-floorplan` | the project's floorplan and scan target check |
| `make early-<level>` | `signoff run --early` on a placed level |
| `make model` | the Murphi models (outside CI; installs `rumur`) |
| `make picture` | the layout picture above |

The project's own checks stand beside the sign-off command for what it does not judge: a scan shift
through every chain in Icarus (`scripts/scan_shift.py`), flat timing of the top with the banks'
netlists and SPEF in OpenSTA (`scripts/flat_timing.tcl`), the four-state check after reset
(`scripts/four_state.sh`, on the RTL, which the ECO leaves unchanged), the floorplan and scan
targets (`scripts/check_floorplan.tcl`) and the banned cells after the ECO
(`scripts/banned_cells.py`). Each is seen to fail on a case in `tests/cases/`, as is the late kit's
derivation (`flow/lib/late_kit.py`). The sign-off command is the installed `signoff`, which the
project needs and does not contain.

## Open

- Strips of the top: the band under the bank stack needs fourteen rows for the wires and flops at
  the context SRAMs' pins, so the die is 8.62 mm2 and the strips start at 37.7% and 37.8%, 18 points
  under the banks' 56.1%, which the floorplan check fails (44.3% and 53.0% in the final databases
  before and after the ECO). Smaller outlines with the context SRAMs in the west strip or in a lower
  band did not route. Three floorplans missed the target (runs P10, P14 and P19), and the row stays
  listed in `signoff/pending` with its best figure.
- The repair's change of commit `b705f79` (fanout counted, setup repaired after its own electrical
  repairs) came after the clean run of `5c274db`. By its conditions it leaves that run's rounds as
  they were (the bank runs one round, and the top's round 2 repaired setup in any case), but no
  clean run of the later commit has shown it. The bank's ECO (E1) ran before that change and its
  repair stage was stamped again, not rerun, for the same reason.
- A delay gate is replaced by `sg13g2_buf_2`, and the repair restores the hold it gave only where
  the late extraction misses it (8 hold buffers in the bank), not gate by gate.
- Release 1.0: one `make signoff` from a clean checkout of one commit, with the ECO of both levels
  inside it, has not run yet, nor has `signoff run --release`.

## Documents

`doc/spec.rst` (specification), `doc/interface.rst` (ports and registers), `doc/design_review.rst`
(review table), `doc/models.rst` (model checking), `doc/integration.rst` (integration notes) and
`runs/runs.rst` (run table and records).
