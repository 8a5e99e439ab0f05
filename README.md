# Egress reassembly buffer

The egress reassembly buffer (ERB) of a router line-card fabric interface chip receives 64-byte
cells from four fabric links, checks their CRC-32, stores them in a 32 KB buffer of four banks and
chains the cells of each packet by context (64 sources, 4 classes). Complete packets leave to the
egress traffic manager on a 128-bit AXI4-Stream port. It is built on IHP SG13G2 at 120 MHz in two
levels: the top `erb` and the bank partition `erb_bank`, which is hardened once and placed four
times. It holds 19 two-port SRAMs: four 512x32 in each bank and three 256x32 at the top.

![Placed top level with its four banks](doc/img/erb_place.png)

The picture shows the placed top (die 3,504.5 x 2,336.0 um) with the four banks stacked between the
west and east strips. SRAMs are blue, flops green and other cells grey. `make picture` draws it
from the placed databases.

## Status

The design is **not signed off**. RTL, testbench, models, constraints and the flow through detailed
placement exist for both levels. Clock trees, routing, GDS, the full sign-off and the late-kit ECO
are not done yet. Every miss stands in `signoff/pending` with its reason.

The figures below come from commit `3397ae7` (RTL and flow), with the bench figures from the
`signoff run signoff/erb.toml --only lock,design,bench,coverage` run of that commit and the
placement figures from `make place-erb` on it (runs P6 and P7 of `runs/runs.rst`).

| Target | Specification | Measured | State |
|---|---|---|---|
| Setup, slow corner (1.08 V, 125 C), 5% OCV, 250 ps | slack >= 0 | bank +0.096 ns, top +0.17 ns, placed with ideal clocks | open: no clock tree or routing yet |
| Hold, fast corner, 50 ps | slack >= 0 | not measured | open |
| Fabric inputs / credit outputs | 3.75 ns / 3.3 ns | constrained; early sign-off passes | open until routed |
| Egress outputs / ready input | 4.2 ns / 4.2 ns | constrained; early sign-off passes | open until routed |
| APB inputs and outputs | 8 ns | constrained; early sign-off passes | open until routed |
| Partition starting utilization | 56% | 55.9% (cells and SRAMs over the core) | closed |
| Top channels between partitions | at most 30 um | 18.9 um (`make check-floorplan`) | closed |
| Die outline | 3:2 | 3,504.5 x 2,336.0 um, 1.500 | closed |
| Static IR drop per rail | 3% in all, 1.5% a level | not measured | open |
| Append latency | at most 7 cycles | 7 (bench `workload`) | closed on RTL |
| Ingress | 1 word a cycle a link | 1.000 (bench `workload`) | closed on RTL |
| Egress | 1 beat a cycle | 1.000 (bench `workload`) | closed on RTL |
| No banned cell after the ECO | none | ECO not done | open |
| Coverage | 90% lines and branches | 97.7% and 98.2% | closed |
| Mutants | 85% all, 70% control | 83.3% (25 of 30), 80% (16 of 20) | open |

## Size

Cell counts at the first synthesis and the first placement are given in the following table
(logic cells, with buffers and tie cells counted apart).

| Level | Synthesis | Placement (logic + buffers + ties) |
|---|---|---|
| erb_bank (each) | 9,285 + 677 buffers | 9,285 + 2,625 + 522 = 12,432 (run P6) |
| erb | 31,596 + 9,769 buffers | 39,961 in all (run P7), of them 7,749 buffers and inverters and 617 ties |
| All (top and four banks) | | 89,689 |

`CELLS_PER_BANK` stands at 128. The bank came out at 12,400 placed cells against 15,000 planned
and the top at 40,000 against 14,000, so the total is 89,689 against 74,000. At 96 cells a
bank the total would be about 81,000, which is nearer. The setting is held at 128 until the top's
size has been worked down at RTL freeze, because the top's excess is the top's (the egress FIFO and
the receive ports' row queues are the largest), and because the bench's bank-squeeze phase is sized
for 128 cells a bank and fails at 96.

## Building

Tools: the machine's Yosys (with `read_slang`), OpenROAD, Verilator, Icarus, KLayout, the IHP
SG13G2 PDK in `$PDK_ROOT`, and the `signoff` command, which is the project's sign-off. `build/` may
be a link to a cache folder.

| Command | What it does |
|---|---|
| `make ci` | the landing checks (the test command): lock, design, bench, coverage and mutants; the bank through global placement with the flow's checks; the floorplan check and its refused case; early sign-off of both levels |
| `make place-erb_bank`, `make place-erb` | synthesis, floorplan, power grid and placement of a level |
| `make check-floorplan` | the project's floorplan and scan target check |
| `make early-erb_bank`, `make early-erb` | `signoff run --early` on a placed level |
| `make model` | the Murphi models (outside CI; installs `rumur`) |
| `make picture` | the layout picture above |

## Open

- Clock trees of both levels in the flow, routing, GDS, hand-off views (`make views` is not there
  yet) and the full `signoff run` of both levels.
- Top routing congestion: the placed top on the 3:2 die shows a global-route overflow estimate of
  46,110 (run P7), because the bank abstract blocks every layer and all west-east wiring crosses the
  three 18.9 um channels. Detailed routing cannot start until this is resolved.
- Mutants: 25 of 30 caught, one short of the bar. Five survivors sit in the receive port's spare
  row slot. The credit_limit run now fills that slot, yet they still pass. Four survivors appear to
  change no output (see `signoff/pending`).
- The late-kit derivation and the ECO of both levels.
- `CELLS_PER_BANK` against the 74,000-cell size, as above.
- The receive port refuses a header that comes less than about four cycles after the previous one
  on a malformed stream, and the allocator then keeps that credit as outstanding until the next core
  reset.
- When all four links cut a cell short at its header in the same cycle while only one bank has free
  cells, the second pointers return up to 9 cycles after their headers, and the receive port's
  assertion that every row is accepted by E0+4 fires on link 0. The input is legal. Whether a row can
  then reach its SRAM after the cell's first read is not yet analysed. The bench's squeeze phase cuts
  cells on at most three links at once, so no run shows this yet.

## Documents

`doc/spec.rst` (specification), `doc/interface.rst` (ports and registers), `doc/design_review.rst`
(review table), `doc/models.rst` (model checking), `doc/integration.rst` (integration notes) and
`runs/runs.rst` (run table and records).
