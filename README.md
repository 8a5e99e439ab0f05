# Egress reassembly buffer

The egress reassembly buffer (ERB) of a router line-card fabric interface chip receives 64-byte
cells from four fabric links, checks their CRC-32, stores them in a 24 KB buffer of four banks
(96 cells each) and chains the cells of each packet by context (64 sources, 4 classes). Complete
packets leave to the egress traffic manager on a 128-bit AXI4-Stream port. It is built on IHP
SG13G2 at 120 MHz in two levels: the top `erb` and the bank partition `erb_bank`, which is hardened
once and placed four times. It holds 19 two-port SRAMs: four 512x32 in each bank and three 256x32
at the top.

![Top placement with the four routed banks](doc/img/erb_place.png)

The picture shows the placed top (run P14, die 3,543.8 x 2,362.5 um) with the placed bank in its
four places, stacked between the west and east strips above a 177.7 um band that holds the two
context SRAMs. SRAMs are blue, flops green and other cells grey. `make picture` draws it from the databases.

## Status

The design is **not signed off**. The bank `erb_bank` is routed to GDS, and its own sign-off run
(S4) gives **SIGNOFF PASS** (28 checks passed, none open), before the late-kit ECO. The top is
placed, but it is not routed: its global-route estimate still overflows by 1,390 (run P14), and its
clock tree is not a saved stage (run C3 stopped in legalization), so it has no GDS and no sign-off
run. The late-kit ECO has not started, and RTL freeze has
not been declared. Every miss stands in `signoff/pending` with its reason.

The bank figures come from `signoff run signoff/erb_bank.toml` on the database that `make
gds-erb_bank` built at commit `290bd67` (run S4 of `runs/runs.rst`, recorded in
`runs/signoff.csv`). The top figures come from `make place-erb` at commit `d5d81b7` (run P14), and
the bench figures from `signoff run signoff/erb.toml --only
lock,design,bench,coverage,mutants` at commit `574fc10`.

| Target | Specification | Measured | State |
|---|---|---|---|
| Setup, slow corner (1.08 V, 125 C), 5% OCV, 250 ps | slack >= 0 | bank +0.376 ns (sign-off, max RC); top +0.144 ns placed, ideal clocks | bank closed, top open |
| Hold, fast corner, 50 ps | slack >= 0 | bank +0.039 ns (both modes) | bank closed, top open |
| Fabric inputs / credit outputs | 3.75 ns / 3.3 ns | constrained; top not routed | open |
| Egress outputs / ready input | 4.2 ns / 4.2 ns | constrained; top not routed | open |
| APB inputs and outputs | 8 ns | constrained; top not routed | open |
| Partition starting utilization | 56% | bank 56.1% (cells and SRAMs over the core) | closed |
| Top channels between partitions | at most 30 um | 18.9 um | closed |
| Die outline | 3:2 from a tight starting utilization | 3,543.8 x 2,362.5 um, 1.500, strips at 40.0% and 40.1% (run P14) | 3:2 closed on the placement; strips open |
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
| Outline | 2,769.1 x 529.2 um at 56.1% | 3,543.8 x 2,362.5 um (8.37 mm2), 3:2 |
| Strips | | west 482.4 um at 40.0%, east 288.5 um at 40.1% |
| Channels | | 18.9 um, and a 177.7 um band under the stack with the context SRAMs |

Cell counts at the first synthesis and the first placement at 96 cells a bank are given in the
following table (logic cells, with buffers and tie cells counted apart).

| Level | Synthesis | Placement (logic + buffers + ties) |
|---|---|---|
| erb_bank (each) | 7,501 + 554 buffers | 7,501 + 2,207 + 434 = 10,142 |
| erb | 31,596 + 9,769 buffers | 31,596 + 7,701 + 617 = 39,914 (run P10); 40,000 in run P14 |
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
levels (bank chains of 1,244 and 1,245 flops, top chains 8 to 11 of 2,093, 2,093, 2,094 and 71); flat
timing has run only on placed netlists without SPEF, since the top is not routed.

## Open

- Top routing: the global-route estimate of the placed top overflows by 1,390 (run P14): 828 in the
  west strip, 283 in the band beside the context SRAMs and 259 where wires step onto TopMetal1 over
  the banks. With the context SRAMs in the west strip (the tight 3:2 outline of 8.11 mm2, strips at
  55.5%) it overflowed by 9,601 (run P10), and by 3,715 with TopMetal1 opened over the banks (run
  P13), so the SRAMs stand in the band. That costs 3.2% of die area and leaves the strips at 40%,
  16 points under the banks, which the floorplan check fails.
- Top clock tree: a root buffer for each strip and the band, with pads in front of the register
  tree, puts the banks' registers 0.13 ns (slow) and 0.21 ns (fast) behind the top's (run C3), but
  legalization after the tree fails on one capture flop at the east end of the band rows, so the
  tree is not yet a saved stage.
- RTL freeze, the late-kit derivation and the ECO of both levels, and the hand-off views of the top.

## Documents

`doc/spec.rst` (specification), `doc/interface.rst` (ports and registers), `doc/design_review.rst`
(review table), `doc/models.rst` (model checking), `doc/integration.rst` (integration notes) and
`runs/runs.rst` (run table and records).
