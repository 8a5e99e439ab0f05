# Egress reassembly buffer

The egress reassembly buffer (ERB) of a router line-card fabric interface chip receives 64-byte
cells from four fabric links, checks their CRC-32, stores them in a 24 KB buffer of four banks
(96 cells each) and chains the cells of each packet by context (64 sources, 4 classes). Complete
packets leave to the egress traffic manager on a 128-bit AXI4-Stream port. It is built on IHP
SG13G2 at 120 MHz in two levels: the top `erb` and the bank partition `erb_bank`, which is hardened
once and placed four times. It holds 19 two-port SRAMs: four 512x32 in each bank and three 256x32
at the top.

![Top placement with the four routed banks](doc/img/erb_place.png)

The picture shows the routed top with its filler (run F1, die 3,595.2 x 2,396.5 um) and the bank
in its four places, stacked between the west and east strips above a 211.7 um band that holds the
two context SRAMs. SRAMs are blue, flops green and other cells and filler grey. `make picture`
draws it from the databases.

## Status

The design is **not signed off**. The bank `erb_bank` is routed to GDS, and its own sign-off run
gives **SIGNOFF PASS** (28 checks passed, none open), before the late-kit ECO. The top is routed
to GDS with no router, antenna or overflow fault (run F1), and its sign-off (run S6) misses setup
by 0.606 ns on six append-engine endpoints, output hold by 0.089 ns on one scan output, slew and
capacitance on eleven pins, and static IR drop (8.2% on one row of the band). The late-kit ECO has
not started, and RTL freeze has not been declared. Every miss stands in `signoff/pending` with its
reason.

The bank figures come from `signoff run signoff/erb_bank.toml` on the database that `make
gds-erb_bank` built from a clean checkout of commit `1c46806` (run S5 of `runs/runs.rst`), which
gave the same figures and views as run S4 at `290bd67` (recorded in `runs/signoff.csv`). The top
figures come from `make gds-erb` on the scripts of commit `59b78e0` (runs P21 to F1) and from
`signoff run signoff/erb.toml` on its GDS (run S6): the whole run stopped out of memory after 24
checks, LVS ran on its own (`--only drc,lvs`; the DRC had not finished after 90 minutes and is not
judged), and structure and crossings ran again with the configuration of this commit. The bench figures come from `signoff run signoff/erb.toml --only
lock,design,bench,coverage,mutants` at commit `574fc10`.

| Target | Specification | Measured | State |
|---|---|---|---|
| Setup, slow corner (1.08 V, 125 C), 5% OCV, 250 ps | slack >= 0 | bank +0.376 ns (sign-off, max RC); top -0.606 ns (sign-off, run S6), 6 of 13,623 endpoints | bank closed, top open |
| Hold, fast corner, 50 ps | slack >= 0 | bank +0.039 ns (both modes); top -0.060 ns fast, -0.089 ns slow, at `scan_out[3]` only (run S6) | bank closed, top open |
| Fabric inputs / credit outputs | 3.75 ns / 3.3 ns | met in the top's sign-off (run S6) | closed on the top's first GDS |
| Egress outputs / ready input | 4.2 ns / 4.2 ns | met in the top's sign-off (run S6) | closed on the top's first GDS |
| APB inputs and outputs | 8 ns | met in the top's sign-off (run S6) | closed on the top's first GDS |
| Partition starting utilization | 56% | bank 56.1% (cells and SRAMs over the core) | closed |
| Top channels between partitions | at most 30 um | 18.9 um | closed |
| Die outline | 3:2 from a tight starting utilization | 3,595.2 x 2,396.5 um, 1.500, strips at 37.0% and 37.0% at the floorplan, 43.7% and 52.1% in the final database (run F1) | 3:2 closed; strips open |
| Static IR drop per rail | 3% in all, 1.5% a level | bank 0.05% (0.6 mV); top 8.23% (98.8 mV) on VDD, on the top row of the band only (run S6) | bank closed, top open |
| Append latency | at most 7 cycles | 7 (bench `workload`) | closed on RTL |
| Ingress | 1 word a cycle a link | 1.000 (bench `workload`) | closed on RTL |
| Egress | 1 beat a cycle | 1.000 (bench `workload`) | closed on RTL |
| No banned cell after the ECO | none | ECO not started | open |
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
| erb | 31,596 + 9,769 buffers | 31,596 + 7,701 + 617 = 39,914 (run P10); 31,722 + 5,854 + 617 = 38,193 in run P21 |
| All (top and four banks) | | 80,482 |

`CELLS_PER_BANK` is 96, the lowest setting accepted, because it comes nearest 74,000 placed cells
(89,689 at 128). The routed bank counts 12,152 placed cells in sign-off, with its clock tree, hold
buffers and antenna diodes. The routed top (run F1) holds 41,578 cells without filler and diodes,
1,577 of them delay cells from hold repair, and 981 antenna diodes, so the two levels hold about
90,200 cells. The top is 40,000 cells against 14,000 planned, and it holds the rest of the excess.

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
is seen to fail on a case in `tests/cases/`. On the final databases (runs S5 and F1) the scan
shift passed through all twelve chains of the top (6,278 cycles at 40 ns) and both chains of the
bank, and the four-state check passed. Flat timing read -0.286 ns setup (func, slow) and -0.284 ns
hold (shift, slow), and the floorplan check fails the top's strips (43.7% and 52.1% against the
banks' 56.1%).

## Open

- Top setup: -0.606 ns at slow on six endpoints (run S6), from the append engine's round-robin
  register through its context computation to `u_append.ctx_wr_record_q` and `ev_error`. The
  routed wires cost about 1.8 ns against the flow's placement estimates on these paths.
- Top hold at `scan_out[3]` (-0.089 ns), slew on two pins and capacitance on nine (the drop-port
  registers that drive all four banks).
- Top IR drop: 8.2% on the top row of the band, whose rail is fed from its ends only.
- Top outline: the band needs fourteen rows for the wires and flops at the SRAM pins, so the die is
  8.62 mm2, 6.3% over the 8.11 mm2 of the tight outline, and the strips start at 37%, 19 points under
  the banks, which the floorplan check fails.
- The top holds 1,577 delay cells from hold repair, which the late kit bans.
- RTL freeze is not declared, since the top's setup miss lies in one cycle of the append engine
  and may still call for an RTL change there. The RTL has not changed since commit `d5f38f4`.
- The late-kit derivation and the ECO of both levels, and the hand-off views of the top.

## Documents

`doc/spec.rst` (specification), `doc/interface.rst` (ports and registers), `doc/design_review.rst`
(review table), `doc/models.rst` (model checking), `doc/integration.rst` (integration notes) and
`runs/runs.rst` (run table and records).
