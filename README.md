# Egress reassembly buffer

The egress reassembly buffer (ERB) of a router line-card fabric interface chip receives 64-byte
cells from four fabric links, checks their CRC-32, stores them in a 24 KB buffer of four banks
(96 cells each) and chains the cells of each packet by context (64 sources, 4 classes). Complete
packets leave to the egress traffic manager on a 128-bit AXI4-Stream port. It is built on IHP
SG13G2 at 120 MHz in two levels: the top `erb` and the bank partition `erb_bank`, which is hardened
once and placed four times. It holds 19 two-port SRAMs: four 512x32 in each bank and three 256x32
at the top.

![Top placement with the four routed banks](doc/img/erb_place.png)

The picture shows the top with its clock tree (run C6 on placement P19, die 3,595.2 x 2,396.5 um)
and the bank with its tree in its four places, stacked between the west and east strips above a
211.7 um band that holds the two
context SRAMs. SRAMs are blue, flops green and other cells grey. `make picture` draws it from the databases.

## Status

The design is **not signed off**. The bank `erb_bank` is routed to GDS, and its own sign-off run
(S4) gives **SIGNOFF PASS** (28 checks passed, none open), before the late-kit ECO. The top is
placed with no global-route overflow (run P19) and its clock tree is a saved stage (run C6), but it
is not routed: the setup repair after its first clean global route stopped in an incremental
reroute (run G2), so it has no GDS and no sign-off
run. The late-kit ECO has not started, and RTL freeze has
not been declared. Every miss stands in `signoff/pending` with its reason.

The bank figures come from `signoff run signoff/erb_bank.toml` on the database that `make
gds-erb_bank` built at commit `290bd67` (run S4 of `runs/runs.rst`, recorded in
`runs/signoff.csv`). The top figures come from the flow of commit `f27674e`: `make place-erb` (run P19), its clock
stage run by the same script on that database (run C6) and `make grt-erb` (run G2). The shared
flow scripts have changed since `290bd67` (cell settling onto rows, the placer's options by level),
and the bank has not been rebuilt with them. The bench figures come from `signoff run signoff/erb.toml --only
lock,design,bench,coverage,mutants` at commit `574fc10`.

| Target | Specification | Measured | State |
|---|---|---|---|
| Setup, slow corner (1.08 V, 125 C), 5% OCV, 250 ps | slack >= 0 | bank +0.376 ns (sign-off, max RC); top -0.777 ns after the tree and repair (run C6) | bank closed, top open |
| Hold, fast corner, 50 ps | slack >= 0 | bank +0.039 ns (both modes); top +0.049 ns after the tree (run C6), -0.683 ns on global routes (run G2) | bank closed, top open |
| Fabric inputs / credit outputs | 3.75 ns / 3.3 ns | constrained; top not routed | open |
| Egress outputs / ready input | 4.2 ns / 4.2 ns | constrained; top not routed | open |
| APB inputs and outputs | 8 ns | constrained; top not routed | open |
| Partition starting utilization | 56% | bank 56.1% (cells and SRAMs over the core) | closed |
| Top channels between partitions | at most 30 um | 18.9 um | closed |
| Die outline | 3:2 from a tight starting utilization | 3,595.2 x 2,396.5 um, 1.500, strips at 37.0% and 37.0% at the floorplan, 43.1% and 53.1% placed (run P19) | 3:2 closed on the placement; strips open |
| Static IR drop per rail | 3% in all, 1.5% a level | bank 0.05% (0.6 mV) | bank closed, top open |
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
| erb | 31,596 + 9,769 buffers | 31,596 + 7,701 + 617 = 39,914 (run P10); 31,722 + 5,986 + 617 = 38,325 in run P19 |
| All (top and four banks) | | 80,482 |

`CELLS_PER_BANK` is 96, the lowest setting accepted, because it comes nearest 74,000 placed cells
(89,689 at 128). The routed bank counts 12,152 placed cells in sign-off, with its clock tree, hold
buffers and antenna diodes. The top is 40,000 cells against 14,000 planned, and it holds the rest
of the excess.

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
is seen to fail on a case in `tests/cases/`. The scan shift passed on the placed netlists of both
levels (bank chains of 1,244 and 1,245 flops, top chains 8 to 11 of 2,093, 2,093, 2,094 and 71, on
the placement of run P14; it has not run on run P19); flat
timing has run only on placed netlists without SPEF, since the top is not routed.

## Open

- Top routing: the placed top (run P19) and the global route of the top with its tree (run G2)
  show no overflow, but the setup repair on the global routes stopped with GRT-0232 in its own
  incremental reroute, on one cell where the band rows meet the gap between the context SRAMs
  (vertical capacity 21, usage 46). The nets there were not read. Detailed routing has not run.
- Top timing: -0.777 ns after the tree and repair (run C6), on paths from the append engine in the
  west strip to the SRAM write-data flops beside their pins in the band; -1.142 ns setup and
  -0.683 ns hold on global-route parasitics, not repaired (run G2).
- Top outline: the band needs fourteen rows for the wires and flops at the SRAM pins, so the die is
  8.62 mm2, 6.3% over the 8.11 mm2 of the tight outline, and the strips start at 37%, 19 points under
  the banks, which the floorplan check fails.
- RTL freeze is not declared, since the top's timing may still call for an RTL change at the
  SRAM write path. The RTL has not changed since commit `d5f38f4`.
- The late-kit derivation and the ECO of both levels, and the hand-off views of the top.

## Documents

`doc/spec.rst` (specification), `doc/interface.rst` (ports and registers), `doc/design_review.rst`
(review table), `doc/models.rst` (model checking), `doc/integration.rst` (integration notes) and
`runs/runs.rst` (run table and records).
