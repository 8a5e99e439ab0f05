# Egress reassembly buffer

The egress reassembly buffer (ERB) of a router line-card fabric interface chip receives 64-byte
cells from four fabric links, checks their CRC-32, stores them in a 24 KB buffer of four banks
(96 cells each) and chains the cells of each packet by context (64 sources, 4 classes). Complete
packets leave to the egress traffic manager on a 128-bit AXI4-Stream port. It is built on IHP
SG13G2 at 120 MHz in two levels: the top `erb` and the bank partition `erb_bank`, which is hardened
once and placed four times. It holds 19 two-port SRAMs: four 512x32 in each bank and three 256x32
at the top.

![Top placement with the four routed banks](doc/img/erb_place.png)

The picture shows the routed top with its filler (run F12, die 3,595.2 x 2,396.5 um) and the bank
in its four places, stacked between the west and east strips above a 211.7 um band that holds the
two context SRAMs. SRAMs are blue, flops green and other cells and filler grey. `make picture`
draws it from the databases.

## Status

The design is **not signed off**, although the sign-off command passes at both levels. RTL freeze
is declared at commit `9efcb1d`; later RTL changes need a reason from a report, a review or a
failing test. `signoff run` gives **SIGNOFF PASS** for the bank `erb_bank` (28 checks, run S16)
and for the top `erb` (30 checks, DRC, LVS and the bank's record among them, run S18). The
project's own checks pass the scan shift through every chain of both levels, the four-state check
and flat setup, and miss flat hold by 0.004 ns at fast at one bank output and the strips' starting
utilization (44.3% and 53.0% against the banks' 56.1%). `make signoff` has not yet run from a
clean checkout of the current commit. The late-kit ECO has not started. Every miss stands in
`signoff/pending` with its figure and cause.

The bank's database comes from `make signoff THREADS=8 SIGNOFF_JOBS=3` on a clean checkout of
commit `78c07c6` (run S10); its files are the same at every later commit. Its sign-off S16 ran at
commit `69def57` with the current RTL. The top comes from the scripts of commit `69def57` with the
RTL of `9efcb1d`: `make gds-erb` built it from synthesis to the routed database at `9efcb1d` (runs
P25, C13, G11 and R7), the stages up to routing were stamped again without running, since the later
commits change only what the `fix` and `final` stages read, and those stages and the GDS then ran
(run F12). Sign-off is `signoff run signoff/erb.toml -j 2 --record` on that GDS (run S18), and the
project's checks ran as `make project-checks` on the same databases. The bench, coverage and mutant
figures come from the same sign-off run. Commit `d05747b` changes the bank's timing views, and with
them every stage of the top. Its clean `make signoff` built both levels (the bank to the same final
database, the top as run F13, which met timing in the flow's extraction), and flat timing passes on
those final databases (hold +0.032 ns at fast, setup +0.200 ns at slow). In that run the bank gave
SIGNOFF PASS (29 checks, the lock compared, run S19); the top's sign-off had not finished at this
record, so run F13 is not yet signed off.

| Target | Specification | Measured | State |
|---|---|---|---|
| Setup, slow corner (1.08 V, 125 C), 5% OCV, 250 ps | slack >= 0 | bank +0.376 ns (run S16); top +0.126 ns (func) and +0.144 ns (shift) at slow (run S18) | met before the ECO |
| Hold, fast corner, 50 ps | slack >= 0 | bank +0.039 ns (run S16); top +0.051 ns at fast in both modes (run S18) | met before the ECO |
| Fabric inputs / credit outputs | 3.75 ns / 3.3 ns | met in the top's sign-off (run S18) | closed |
| Egress outputs / ready input | 4.2 ns / 4.2 ns | met in the top's sign-off (run S18) | closed |
| APB inputs and outputs | 8 ns | met in the top's sign-off (run S18) | closed |
| Flat timing of both levels | slack >= 0 | setup +0.073 ns (func, slow); hold -0.004 ns at fast at one bank output, +0.181 ns at slow (runs S10 and F12); setup +0.200 ns and hold +0.032 ns on the top of run F13, not yet signed off | open until F13 signs off |
| Partition starting utilization | 56% | bank 56.1% (cells and SRAMs over the core) | closed |
| Top channels between partitions | at most 30 um | 18.9 um | closed |
| Die outline | 3:2 from a tight starting utilization | 3,595.2 x 2,396.5 um, 1.500; strips at 37.0% and 37.0% at the floorplan, 44.3% and 53.0% in the final database (run F12) | 3:2 closed; strips open after three floorplans |
| Static IR drop per rail | 3% in all, 1.5% a level | bank 0.05% (0.6 mV, run S16); top 0.06% on VDD and 0.10% (1.2 mV) on VSS (run S18) | closed |
| Append latency | at most 7 cycles | 7 (bench `workload`) | closed on RTL |
| Ingress | 1 word a cycle a link | 1.000 (bench `workload`) | closed on RTL |
| Egress | 1 beat a cycle | 1.000 (bench `workload`) | closed on RTL |
| No banned cell after the ECO | none | ECO not started; the top holds none already (run F12), the bank 231 delay cells and its drive-1 cells | open |
| Coverage | 90% lines and branches | top 99.0% and 99.2% (run S18); 100% and 100% in the bank | closed |
| Mutants | 85% all, 70% control | top 86.7% (26 of 30), 80% (run S18); bank 86.7%, 80% | closed |

## Size

The measured areas that set the outline are given in the following table.

| Figure | erb_bank | erb |
|---|---|---|
| Standard-cell area at the floorplan | 206,401 um2 | 630,857 um2 (west 454,906, east 175,951) |
| Macro area | 602,601 um2 (four 512x32) | 288,800 um2 (three 256x32), and the four banks |
| Outline | 2,769.1 x 529.2 um at 56.1% | 3,595.2 x 2,396.5 um (8.62 mm2), 3:2 |
| Strips | | west 514.6 um at 37.0%, east 307.7 um at 37.0% |
| Channels | | 18.9 um, and a 211.7 um band under the stack with the context SRAMs |

Cell counts at the first synthesis and the first placement at 96 cells a bank are given in the
following table (logic cells, with buffers and tie cells counted apart).

| Level | Synthesis | Placement (logic + buffers + ties) |
|---|---|---|
| erb_bank (each) | 7,501 + 554 buffers | 7,501 + 2,207 + 434 = 10,142 |
| erb | 31,596 + 9,769 buffers | 31,596 + 7,701 + 617 = 39,914 (run P10); 32,784 + 5,925 + 617 = 39,326 in run P23, without drive-1 cells |
| All (top and four banks) | | 80,482 |

`CELLS_PER_BANK` is 96, the lowest setting accepted, because it comes nearest 74,000 placed cells
(89,689 at 128). The routed bank counts 12,154 placed cells in sign-off (run S10), with its clock
tree, hold buffers and antenna diodes. The routed top (run F12) holds 43,781 cells without filler
and diodes, 2,634 of them hold buffers and none of the late kit's banned cells, and 1,044 antenna
diodes, so the two levels hold about 93,000 cells. The top is 40,000 cells against 14,000 planned, and it holds the rest of the excess.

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
| `make signoff` | both levels to GDS and views, `signoff run` on the bank and the top, and the project's checks |
| `make project-checks` | floorplan check on the final databases, scan shift, flat timing, four-state check, each with its refused case |
| `make check-floorplan` | the project's floorplan and scan target check |
| `make early-<level>` | `signoff run --early` on a placed level |
| `make model` | the Murphi models (outside CI; installs `rumur`) |
| `make picture` | the layout picture above |

The project's own checks stand beside the sign-off command for what it does not judge: a scan shift
through every chain in Icarus (`scripts/scan_shift.py`), flat timing of the top with the banks'
netlists and SPEF in OpenSTA (`scripts/flat_timing.tcl`), the four-state check after reset
(`scripts/four_state.sh`) and the floorplan and scan targets (`scripts/check_floorplan.tcl`). Each
is seen to fail on a case in `tests/cases/`. On the final databases of runs S10 and F12 the scan
shift passed through all twelve chains of the top (6,281 cycles at 40 ns) and both chains of the
bank, and the four-state check passed. Flat timing read +0.073 ns setup (func, slow) and -0.004 ns
hold (fast, both modes), and the floorplan check fails the top's strips. These ran as `make
project-checks` beside the sign-off run. The hand-off views of both levels (GDS, LEF, Liberty at
three corners, one corner a session, netlist, SPEF and SDC of both modes) were written by `make
views` from the same final databases.

## Open

- Top outline: the band needs fourteen rows for the wires and flops at the SRAM pins, so the die is
  8.62 mm2, 6.3% over the 8.11 mm2 of the tight outline, and the strips start at 37%, 19 points under
  the banks, which the floorplan check fails (44.3% and 53.0% in the final database of run F12).
  Three floorplans missed the target (runs P10, P14 and P19), and the row stays listed with its best
  figure.
- Flat hold: -0.004 ns at fast (both modes) at `u_egress.capture[100]`, from `u_bank2/rd_data[87]`,
  on the signed-off top of run F12, where the top reads +0.051 ns. The bank's fast timing view was
  written from its nominal extraction, 0.08 ns slower at that output than its fast extraction.
  Commit `d05747b` writes each view from its own corner's extraction, and flat timing passes on the
  top built with those views (run F13), whose sign-off has not finished.
- `make signoff` from a clean checkout of the current commit: the last one (commit `78c07c6`, runs
  S10 and S11) predates the row slots, the post-route repair's fast factors and input margins, and
  the views by corner.
- The post-route repair drops a later round whose worst slack is lower by any amount: run F10 lost
  a round that gained 0.366 ns in func for 0.001 ns lost in shift.
- The late-kit derivation and the ECO of both levels.

## Documents

`doc/spec.rst` (specification), `doc/interface.rst` (ports and registers), `doc/design_review.rst`
(review table), `doc/models.rst` (model checking), `doc/integration.rst` (integration notes) and
`runs/runs.rst` (run table and records).
