# Egress reassembly buffer

The egress reassembly buffer (ERB) of a router line-card fabric interface chip receives 64-byte
cells from four fabric links, checks their CRC-32, stores them in a 24 KB buffer of four banks
(96 cells each) and chains the cells of each packet by context (64 sources, 4 classes). Complete
packets leave to the egress traffic manager on a 128-bit AXI4-Stream port. It is built on IHP
SG13G2 at 120 MHz in two levels: the top `erb` and the bank partition `erb_bank`, which is hardened
once and placed four times. It holds 19 two-port SRAMs: four 512x32 in each bank and three 256x32
at the top.

![Top placement with the four routed banks](doc/img/erb_place.png)

The picture shows the cells of the routed top of release 1.1 with its filler, before the late-kit
ECO (run F18 of commit `46bd605`, die 3,595.2 x 2,396.5 um), and the bank of run F17 in its four
places, stacked between the west and east strips above a 211.7 um band that holds the two context
SRAMs. SRAMs are blue, flops green and
other cells and filler grey. `make picture PICTURE_DIR=build PICTURE_STAGE=final` draws it.

## Status

Release 1.0 (commit `3ac3ebc`) is the signed-off design, with the strip row listed, and its figures
follow below. Main holds release 1.1, which gates the top's clocks through 121 `sg13g2_slgcp_1`
(5,318 of the top's 6,375 RTL flip-flops behind a gate, 516 left with a load multiplexer), fills
both levels for the kit's density rules (Activ fill in the top's GDS), gives the bank's abstract
antenna figures on its pins, and proves the hold exception on the bank reset pins by the assertion
`a_bank_quiet_after_reset`. Every level now scales its extraction by sign-off's RC factors, so the
bank's timing views and the SPEFs that flat timing reads carry sign-off's wires (specification
section 12.2). **Release 1.1 is not signed off and not declared.**

Both levels were built again from synthesis to GDS and through the late-kit ECO on an empty build
folder of a new machine, from the stage inputs of commit `19a1d99` (runs F19 to S56, runs/runs.rst
section 2.62). Every stage and every sign-off figure equals that of the earlier build from commits
`5d03f34`, `46bd605` and `8f6650a` (runs F17 to S52). The repair and ECO stages of commit `511065e`
were then run again on the same build and gave the same databases bit for bit (runs F22 to E17,
section 2.63), so the figures below hold for main. What was run on this build:

- The bank gives **SIGNOFF PASS** before the ECO (run S53) and after it (run S54).
- The top gives SIGNOFF OPEN before the ECO, with every group of the command run (run S55): it
  passes all but the listed `size` and `mutants` rows (23,192 logic cells against 21,000, 1.5
  times the requirements' 14,000; 24 of 30 mutants caught against 26).
- The top after the ECO gives SIGNOFF OPEN (run S56) on the same two listed rows, and passes
  every other group, the frozen check, DRC and LVS included.
- The project's checks pass on both builds: flat timing in both modes at both corners, the scan
  shift through every chain, the four-state check and, after the ECO, the banned-cell check (none
  at either level). The floorplan check fails only the listed strips.

The stages of this build were made by the target's commands, some of them side by side. `make
signoff THREADS=8 SIGNOFF_JOBS=8` then ran in one piece on the same folder at commit `90dd895`, with
every stage current (runs S58 to S61, runs/runs.rst section 2.63): PASS for the bank before and
after the ECO, OPEN on the listed rows for the top before and after it, and the project's checks
failing only the listed strips. It has not run on release 1.1 from an empty build folder. The figures are given in the
following table, with release 1.0's beside each one that moved. Each figure of runs S46, S49, S51
and S52 was measured again with the same value in runs S53, S55, S54 and S56. The runs of the earlier build of
release 1.1 on the old views (S43, S45) are in `runs/runs.rst`, sections 2.54 and 2.55.

| Figure | Release 1.0 (`3ac3ebc`) | Release 1.1 before the ECO | Release 1.1 after the ECO |
|---|---|---|---|
| Top setup, slow, func (sign-off) | +0.269 ns (S26); +0.260 ns after the ECO (S28) | +0.187 ns (S49) | +0.133 ns (S52) |
| Top hold, fast (sign-off) | +0.051 ns (S26); +0.041 ns after the ECO (S28) | +0.049 ns (S49) | +0.049 ns (S52) |
| Bank setup and hold (sign-off) | +0.376 and +0.039 ns (S25); +0.264 and +0.046 ns (S27) | +0.321 and +0.039 ns (S46) | +0.522 and +0.042 ns (S51) |
| Clock slew at typical, worst (sign-off) | met | bank met (S46); top 78.3 ps (S49) | bank 64.5 ps (S51); top 88.9 ps (S52) |
| Flat timing, func slow setup and fast hold | +0.200 and +0.032 ns; +0.184 and +0.038 ns after the ECO | +0.187 and +0.025 ns | +0.133 and +0.030 ns |
| Top power, workload | 126.916 mW (S26); 129.254 mW (S28) | 92.29 mW (S49) | 94.35 mW (S52) |
| Bank power, workload | 11.175 mW (S25); 11.474 mW (S27) | 10.884 mW (S46) | 11.179 mW (S51) |
| Top synthesized cells (sign-off) | 42,980 | 23,192 logic against 21,000 (S49), listed | unchanged, listed (S52) |
| Bank synthesized cells | 8,057 | 8,057 against 22,500 (S46) | unchanged (S51) |
| Die | 8,615,969 um2 | unchanged, band of fourteen rows | unchanged |
| Strips, floorplan check on the final database | 44.3% and 53.0%, listed | 32.5% (west) and 63.0% (east), listed | the same, listed |
| Density | not judged; bank Metal5 at 28.82% against 35% (D1) | every rule met at both levels (S46, S49) | every rule met at both levels (S51, S52) |
| Top mutants, all and control | 26 of 30, 17 of 20 | 24 of 30 (bar 26), 16 of 20 (S49), listed | 24 of 30, 16 of 20 (S52), listed |
| Banned cells after the ECO | none | | none at either level |

The band under the bank stack was derived again from the rows that its flops need after gating
(runs/runs.rst, sections 2.41 and 2.42). The top stays on the outline of release 1.0 (band of
fourteen rows, 3,595.2 x 2,396.5 um), because it is the only band tried that routed globally at the
first pass, legalized its tree and kept its timing near met. The strips then start under release
1.0's. The clock gates take 27% off the top's power, but its final cell area falls by only 5,079
um2. The tree stage puts in about twice the hold buffers of release 1.0's trees, which is the
likely cause, but the area has not been split by cell type to show it (run S40).

### Release 1.0

`make signoff THREADS=8 SIGNOFF_JOBS=2` on a clean checkout of commit `3ac3ebc` built both levels
from synthesis to GDS and views, took both through the late-kit ECO, and ran the sign-off command
and the project's checks on all four databases. It gave **SIGNOFF PASS** for the bank (run S25, 29
checks) and the top (run S26, 30 checks) before the ECO, and for the bank (run S27, 30 checks) and
the top (run S28, 31 checks, frozen and levels included) after it. The project's checks passed the
scan shift through all fourteen chains, flat timing in both modes at slow and fast, the four-state
check and, after the ECO, the banned-cell check (none at either level, against 2,761 in the bank
and 11,044 in the top's four bank copies before), and failed only the listed strip row. The ECO
databases were built by `make eco-erb_bank` and `make eco-erb` of the same checkout in the same
build folder beside the pre-ECO stages and sign-off, and the run was started again once after an
interruption in the bank's repair stage (runs/runs.rst, section 2.36). Every database of this run
is bit for bit the one of the earlier runs (the bank of S21, F14, E1 and E3), and every figure
below equals that of runs S21 to S24.

`signoff run --release` on the databases of that run gave **SIGNOFF PASS** for `erb_bank`,
`erb_bank_eco`, `erb` and `erb_eco` (runs S29 to S32). Release 1.0 is commit `3ac3ebc`, with the
strip row listed as below.

After the release, two testbench runs were added for surviving mutants (run T1, runs/runs.rst
section 2.38). One of them showed that the receive port's assertion `a_rows_by_e4` checked one cycle
earlier than the rule it states (rows accepted by the cycle after E4, specification section 6.5),
so it was corrected. Synthesis ignores assertions, and the top's netlist from the corrected RTL is
bit for bit the one of release 1.0 (MD5 `fa7b9504`), so the databases and figures below stand. The
new bench passes the sign-off command's gate-level simulation on the netlists of all four
configurations.

| Target | Specification | Before the ECO (commit `3ac3ebc`) | After the ECO (commit `3ac3ebc`) | State |
|---|---|---|---|---|
| Setup, slow corner (1.08 V, 125 C), 5% OCV, 250 ps | slack >= 0 | bank +0.376 ns (S25); top +0.269 ns (func) and +0.930 ns (shift) (S26) | bank +0.264 ns (S27); top +0.260 ns (func) and +0.411 ns (shift) (S28) | met before and after the ECO |
| Hold, fast corner, 50 ps | slack >= 0 | bank +0.039 ns (S25); top +0.051 ns in both modes (S26) | bank +0.046 ns (S27); top +0.041 ns in both modes (S28) | met before and after the ECO |
| Fabric inputs / credit outputs | 3.75 ns / 3.3 ns | met (S26) | met (S28) | closed |
| Egress outputs / ready input | 4.2 ns / 4.2 ns | met (S26) | met (S28) | closed |
| APB inputs and outputs | 8 ns | met (S26) | met (S28) | closed |
| Flat timing of both levels | slack >= 0 | setup +0.200 ns (func, slow), hold +0.032 ns (fast), both modes pass (make signoff of `3ac3ebc`) | setup +0.184 ns (func, slow), hold +0.038 ns (fast) (make signoff of `3ac3ebc`) | closed |
| Die outline | locked: 1,466,000 um2 bank, 8,616,000 um2 top | 1,465,418 um2 (S25); 8,615,969 um2 (S26) | unchanged (frozen outline, S27 and S28) | closed |
| Partition starting utilization | 56% | bank 56.1% at the floorplan | unchanged | closed |
| Top channels between partitions | at most 30 um | 18.9 um | unchanged | closed |
| Strips of the 3:2 die | start at the banks' utilization | 37.7% (west) and 37.8% (east) at the floorplan, 44.3% and 53.0% in the final database (S26) | 44.3% and 53.0% (S28) | open, listed |
| Static IR drop per rail | 3% in all, 1.5% a level | bank 0.05% (S25); top 0.09% (1.1 mV) (S26) | bank 0.05% (S27); top 0.09% (1.1 mV) (S28) | closed |
| Append latency | at most 7 cycles | 7 (bench `workload`, S25, S26) | RTL unchanged | closed |
| Ingress | 1 word a cycle a link | 1.000 (bench `workload`) | RTL unchanged | closed |
| Egress | 1 beat a cycle | 1.000 (bench `workload`) | RTL unchanged | closed |
| No banned cell after the ECO | none at any level | bank 2,761, top 0 of its own | none (make signoff of `3ac3ebc`) | closed |
| Coverage | 90% lines and branches | top 99.0% and 99.2% (S26); bank 100% and 100% (S25) | top 99.0% and 99.2% (S28); bank 100% and 100% (S27) | closed |
| Mutants | 85% all, 70% control | top 86.7% (26 of 30), 80% (S26); bank 86.7%, 80% (S25) | top 86.7%, 80% (S28); bank 86.7%, 80% (S27) | closed |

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
| `make ci` | the landing checks (the test command): lock, design, bench, coverage and mutants; the bank reset assertion on its refused case; the bank through global placement with the flow's checks; the floorplan check and its refused case; early sign-off of both levels |
| `make place-<level>` | synthesis, floorplan, power grid and placement of a level (`erb_bank` or `erb`) |
| `make gds-<level>` | then clock tree, global route, detailed route, the post-route timing ECO (`fix`), fill, final database and GDS |
| `make views` | hand-off views of both levels: GDS, LEF, Liberty, netlist, SPEF and SDC |
| `make late-kit` | the late kit derived from the installed one into `build/late_kit` |
| `make eco-<level>` | the late-kit ECO of a level on its signed-off final database, in `build/eco` |
| `make views-eco` | the hand-off views after the ECO, in `build/handoff_eco` |
| `make signoff` | each level to GDS and views and `signoff run` on it, in the order bank, bank after the ECO, top, top after the ECO, with the project's checks after each top |
| `make project-checks` | floorplan check on the final databases, scan shift, flat timing, four-state check, each with its refused case |
| `make project-checks-eco` | the banned-cell check and the same checks on the databases after the ECO |
| `make check-floorplan` | the project's floorplan and scan target check |
| `make bank-reset-case` | the bench on a copy whose allocator pops the banks in reset, which the assertion `a_bank_quiet_after_reset` must refuse |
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
project needs and does not contain. Every ECO and fill script in the tree runs in the build, since each
layout change was made by building again, and no script of an earlier layout's ECO is kept.

## Open

- Strips of the top: the band under the bank stack needs fourteen rows for the wires between the
  context SRAMs' flip-flops and the append logic, so the die stays 8.62 mm2 and the strips are
  what the stack leaves. In release 1.1 they start at 33.9% (floorplan estimate; 32.5% west and
  63.0% east in the placed database), against the banks' 56.1%, which the floorplan check fails.
  Bands of 12, 10, 8 and 6 rows were tried on the gated netlist (runs P29 to G16): twelve routed
  only after about 430 global-route passes and lost 0.74 ns, ten could not legalize its tree, and
  eight and six overflowed in the band. Release 1.0 missed the target in three floorplans (runs P10,
  P14 and P19), and strips at the banks' utilization need the context SRAMs in the west strip,
  where their column blocks Metal2 and Metal4 for about 1,100 north-south nets. The row stays
  listed in `signoff/pending` with its figures.
- Metal fill: in the earlier build of release 1.1, both levels met every density rule of the kit,
  global and windowed, before and after the ECO (sign-off DRC with the density deck in runs S38,
  S39, S43 and S45). In this build both levels meet them before the ECO (S46, S49) and the bank
  after it (S51), and the top after it (S52). With the
  shared rules the top's Metal2 stood at 25.26% in two 800 um windows over the west strip and the
  banks' west ends, and fell to 24.37% after the ECO (run S41), because the bank's ECO lays less
  Metal2 fill. The top now keeps its Metal2 fill 0.6 um from other metal, and those windows read
  30.90% and 30.13% (run D4, runs/runs.rst sections 2.54 and 2.55). The top's Activ comes to
  36.37% with the fill that `flow/lib/activ_fill.py` adds to its GDS alone (run D3). Neither the
  flow's extraction nor sign-off's reads fill. Counted as grounded metal in the earlier build, the
  fill took at most 0.194 ns off the bank's setup slack of +0.330 ns, and 0.126 ns off the top's
  +0.073 ns after the ECO, which the bound turned to -0.053 ns on a reset recovery path. Floating
  fill couples less than grounded fill, no repair was made for the bound, and the bound was not
  computed again for this build.
- A delay gate is replaced by `sg13g2_buf_2`, and the repair restores the hold it gave only where
  the late extraction misses it (7 hold buffers in the bank's repair of run E12), not gate by gate.
- Antennas: the kit's antenna deck, run on the top's GDS after the ECO with a diode counted only
  where it is joined at the layer judged (run A1), finds five gates over the cumulative ratio of
  200. Two are bank inputs: `lk_bytes[3]` of `u_bank0` at 314.7 (its first gate is a hold buffer
  beside the pin, with the edge diode joined only on Metal5) and `test_mode` of `u_bank3` at 253.3
  (the scan and reset inputs get no edge diode). A context SRAM input is at 212.7, and two top-level
  gates at 200.6 and 200.1. Sign-off's antenna check passes this GDS (S28), since it did not see a
  gate behind the bank's abstract, and passes the other three. The bank's abstract now gives each
  input its gate area and each output its drivers' diffusion, and the top puts a diode beside each
  bank input before its global route (run A2). The top of release 1.1 is built so, and sign-off's
  antenna check passes it before and after the ECO (runs S40, S41, S43 and S45). The kit's deck
  with diodes counted only at the layer judged has not been run on it.
- Mutants: release 1.1's gated RTL moves the top's draw, and 24 of 30 are caught, under the bar of
  26 (runs T2, S40, S41, S43 and S45, listed in `signoff/pending` for `erb` and `erb_eco`). This
  keeps the top from SIGNOFF PASS in this release. The testbench is held as it was for this release. Two
  survivors are new to the draw, in lines that exist in both releases, and by reading, without a
  proof, neither changes an output: bit 2 of a head cell's byte count in context copy 0 stuck at 0
  (`erb_append.sv:234`), since only bits 5 and 4 are read while the packet is open, and the
  walker's `link_valid` never cleared (`erb_walker.sv:473`), which a non-last cell's pointer sets
  again before it is read. The other four are release 1.0's: three in the receive port's held-row
  pointers (`erb_rx.sv` lines 104, 445 and 469, release 1.0's 103, 382 and 409), which move only
  when a cut cell's index is passed on, by a few cycles, with no case found that shows at the
  ports, and the bank's link write enable stuck at 1 (`erb_bank_link.sv:35`), which rewrites the
  last entry with the value it holds. In the control draw four survive: `erb_rx.sv:471` and
  `erb_cq.sv:40` as in release 1.0, the receive port's word position (`erb_rx.sv:106`), unread
  until a header sets it, and the walker's next-pointer gate enable stuck at 1
  (`erb_walker.sv:422`), whose fields are read only beside `np_valid`. Release 1.0's testbench
  caught every mutant of the bank's draw (run T1).
- Late-kit ECO repair: the ECO's incremental global route moves some nets that no swap touched.
  In the bank it took a leaf clock net of three free-list registers from 83 fF to 254 fF, whose
  clock slew at typical came to 270 ps (run S50), and routing the net again brought back the same
  detour. The bank's repair now buffers such a net at its registers and buffers drivers on their
  extracted load (runs E9 and E12, runs/runs.rst section 2.60). The swap stage's first antenna round
  stood 38 minutes in one worker of the router in run E8, and clearing the guides ahead of each
  antenna round is not in the flow, and the clean build of run E14 stood 22 minutes there again.
- Router markers in the repair stage: a clean `make signoff` of commit `0f3a964` was reported to
  stop on other machines in the top's `fix` stage with three router markers, and no level was
  signed off. No build here has left a marker in any round (runs F19 to E17), and the cause of the
  difference was not found. The bank's stages from placement to detailed routing give the same
  databases on 4 and 11 CPUs (run P33), so a machine's CPU count is not the cause. The repair and
  ECO swap stages now route the nets of a leftover marker again, up to three times. A fault left
  after that is a warning, and the level goes on to GDS and sign-off, which fails on it with its
  figure, so each level still gets its sign-off. The clean-up cleared 725 markers made on a scratch
  copy of the bank (run R12), and a scratch repair with 78 markers left went on to a routing
  failure in sign-off (runs F21 and S57). Neither shows that the three reported markers clear.
- Size: the sign-off size check holds each level to 1.5 times the requirements' estimate (14,000
  at the top, 15,000 a bank). The top's 23,192 synthesized logic cells miss 21,000, because its
  units lie near three times their plan in registers (specification section 3), and the row is
  listed. The bank's 8,057 pass 22,500.
- Refused headers: the bound of interface section 3.3 (four cuts in 18 cycles) rests on every
  allocator answer returning within 6 cycles of its header, which no proof or testbench check
  shows for the whole design. The receive port's assertion `a_rows_by_e4` rests on the same
  latency. The item is listed as `alloc_answer_latency`.

## Documents

`doc/spec.rst` (specification), `doc/interface.rst` (ports and registers), `doc/design_review.rst`
(review table), `doc/models.rst` (model checking), `doc/integration.rst` (integration notes) and
`runs/runs.rst` (run table and records).
