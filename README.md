# Egress reassembly buffer

The egress reassembly buffer (ERB) of a router line-card fabric interface chip receives 64-byte
cells from four fabric links, checks their CRC-32, stores them in a 24 KB buffer of four banks
(96 cells each) and chains the cells of each packet by context (64 sources, 4 classes). Complete
packets leave to the egress traffic manager on a 128-bit AXI4-Stream port. It is built on IHP
SG13G2 at 120 MHz in two levels: the top `erb` and the bank partition `erb_bank`, which is hardened
once and placed four times. It holds 19 two-port SRAMs: four 512x32 in each bank and three 256x32
at the top.

![Top placement with the four routed banks](doc/img/erb_place.png)

The picture shows the routed top with its filler (run F3, die 3,595.2 x 2,396.5 um) and the bank
in its four places, stacked between the west and east strips above a 211.7 um band that holds the
two context SRAMs. SRAMs are blue, flops green and other cells and filler grey. `make picture`
draws it from the databases.

## Status

The design is **not signed off**. The bank `erb_bank` is routed to GDS, and its own sign-off run
gives **SIGNOFF PASS** (28 checks passed, none open), before the late-kit ECO. The top is routed
to GDS with no router, antenna or overflow fault (run F3), and its sign-off (run S9) misses setup by
0.440 ns on 53 endpoints, all in the receive ports' header registers. Hold, port budgets,
capacitance, slew, fanout, static IR drop, DRC, LVS and the levels check pass at the top now. The late-kit ECO has not started, and RTL
freeze has not been declared. Every miss stands in `signoff/pending` with its reason.

The bank figures come from `signoff run signoff/erb_bank.toml` on the database that `make
gds-erb_bank` built from a clean checkout of commit `1c46806` (run S5 of `runs/runs.rst`), run
again with the bench of commit `5464ba7` (run S8, recorded in `runs/signoff.csv` by run S7). The
top figures come from `make gds-erb` on the scripts of commit `a7477ab` (runs P23, C11, G9, R5 and
F3) and from `signoff run signoff/erb.toml --record` on its GDS at that commit (run S9). Commit
`367df4d` changes the post-route repair after those runs; on the routed database of run R5 its
two rounds reached -0.047 ns on the flow's extraction (run F5), and it has not been taken to GDS. The bench figures come
from `signoff run signoff/erb.toml --only lock,design,bench,coverage,mutants` at commit
`5464ba7`.

| Target | Specification | Measured | State |
|---|---|---|---|
| Setup, slow corner (1.08 V, 125 C), 5% OCV, 250 ps | slack >= 0 | bank +0.376 ns (sign-off, max RC); top -0.440 ns (sign-off, run S9), 53 of 13,623 endpoints | bank closed, top open |
| Hold, fast corner, 50 ps | slack >= 0 | bank +0.039 ns (both modes); top met in both modes at both corners (run S9) | closed before the ECO |
| Fabric inputs / credit outputs | 3.75 ns / 3.3 ns | met in the top's sign-off (run S9) | closed |
| Egress outputs / ready input | 4.2 ns / 4.2 ns | met in the top's sign-off (run S9) | closed |
| APB inputs and outputs | 8 ns | met in the top's sign-off (run S9) | closed |
| Partition starting utilization | 56% | bank 56.1% (cells and SRAMs over the core) | closed |
| Top channels between partitions | at most 30 um | 18.9 um | closed |
| Die outline | 3:2 from a tight starting utilization | 3,595.2 x 2,396.5 um, 1.500, strips at 37.0% and 37.0% at the floorplan, 36.2% and 66.2% in the final database (run F3) | 3:2 closed; strips open |
| Static IR drop per rail | 3% in all, 1.5% a level | bank 0.05% (0.6 mV); top 0.08% (1.0 mV) on VDD and VSS (run S9) | closed |
| Append latency | at most 7 cycles | 7 (bench `workload`) | closed on RTL |
| Ingress | 1 word a cycle a link | 1.000 (bench `workload`) | closed on RTL |
| Egress | 1 beat a cycle | 1.000 (bench `workload`) | closed on RTL |
| No banned cell after the ECO | none | ECO not started; the top holds none already (run F3), the bank 231 delay cells and its drive-1 cells | open |
| Coverage | 90% lines and branches | 99.0% and 99.2% at the top | closed |
| Mutants | 85% all, 70% control | top 86.7% (26 of 30), 80%; bank 86.7%, 80% | closed |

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
(89,689 at 128). The routed bank counts 12,152 placed cells in sign-off, with its clock tree, hold
buffers and antenna diodes. The routed top (run F3) holds 43,338 cells without filler and diodes,
1,921 of them hold buffers and none of the late kit's banned cells, and 1,091 antenna diodes, so the
two levels hold about 93,000 cells. The top is 40,000 cells against 14,000 planned, and it holds the rest of the excess.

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
is seen to fail on a case in `tests/cases/`. On the final databases of runs S5 and F3 the scan
shift passed through all twelve chains of the top (6,278 cycles at 40 ns) and both chains of the
bank, and the four-state check passed. Flat timing read -0.159 ns setup (func, slow) and -0.020 ns
hold (fast, both modes), and the floorplan check fails the top's strips (36.2% and 66.2% against the
banks' 56.1%). These ran as the commands of `make project-checks`, one by one, beside the sign-off
run. The hand-off views of both levels (GDS, LEF, Liberty at three corners, one corner a session,
netlist, SPEF and SDC of both modes) were written by the commands of `make views` from the same
final databases.

## Open

- Top setup: -0.440 ns at slow on 53 endpoints (run S9), from one receive port's header state
  through the shared allocation to another port's header registers (`g_rx[0].u_rx.head_known` to
  `g_rx[1].u_rx.head_data`). The post-route repair of commit `367df4d` reached -0.047 ns on the
  same routed database (run F5, the flow's extraction), and is not yet built to GDS or signed off.
- Top outline: the band needs fourteen rows for the wires and flops at the SRAM pins, so the die is
  8.62 mm2, 6.3% over the 8.11 mm2 of the tight outline, and the strips start at 37%, 19 points under
  the banks, which the floorplan check fails. The east strip ends at 66.2% with the bank clock pads
  and the hold buffers of the read data.
- RTL freeze is not declared. The append engine's checks were moved ahead of the grant in commit
  `5464ba7`, and the remaining setup miss lies on the receive ports' allocation path.
- `make signoff` has not yet run from a clean checkout with these scripts; the top was built in a
  second checkout of the same commit.
- The late-kit derivation and the ECO of both levels.

## Documents

`doc/spec.rst` (specification), `doc/interface.rst` (ports and registers), `doc/design_review.rst`
(review table), `doc/models.rst` (model checking), `doc/integration.rst` (integration notes) and
`runs/runs.rst` (run table and records).
