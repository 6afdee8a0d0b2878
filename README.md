# PULI-FGP

PULI-FGP is the field-gather and Boris-push array of a plasma-simulation
accelerator. Particles arrive sorted by tile on a 128-bit AXI4-Stream, field
tiles arrive as FP32 values on another, and each particle leaves with its
momentum after one relativistic Boris push. The top level `fgp_array` holds
eight placements of one hardened partition, `push_lane`, around a spine of
shared logic (distributor, tile loader, result collector, register-ring node,
TAP and memory-BIST sequencer). Each partition gathers the six staggered E and
B components with cubic B-spline weights from a double-buffered tile cache of
eight `fakeram7_256x32` macros and pushes on one FP32 fused multiply-add
pipeline. The kit is ASAP7 and the core clock is 800 MHz.

![fgp_array floorplan](runs/fgp_array_floorplan.png)

The floorplan of the top, drawn from the final DEFs (`make floorplan-picture`):
eight partitions in two rows with their SRAM macros along the outer edges,
the spine between the rows, and the west block at the left edge. The top's
own cells are grey. `runs/fgp_array_final.png` shows the routed GDS.

The RTL last changed at commits 5b813ee and b2c97de: the intake stays
closed at mask 0, an MBIST start and a configuration change that sets the
enable take effect in one order, the TAP resets asynchronously, and the
partition's credit window at 2 or 3 lanes keeps the 2-lane latency within
384 cycles. Both levels were laid out again from that RTL, from an empty
build folder, with the flow of commit 604862c, and the stages from the ECO
round on then ran again with the flow of commit 6a33791, which reads the
extracted wires for every corner (`runs/mends_build.rst`). Both levels pass
the sign-off command on that build: `SIGNOFF PASS push_lane: 29 passed`
with the release bars (`runs/corner_spef_push_lane_signoff.txt`) and
`SIGNOFF PASS fgp_array: 30 passed` with the release bars, against the
figures that the run before it recorded
(`runs/corner_spef_fgp_array_release_signoff.txt`,
`runs/corner_spef_fgp_array_signoff.txt`).

One of the project's own checks, on what the sign-off command does not
measure, fails after three attempts: the port-register skew across the
levels, with 17 registers at SS and 15 at FF beyond 62.5 ps of their
partition group's mean (`runs/port_skew_attempts.rst`). `signoff/pending`
lists it with its figure.

## Targets and results

Every figure comes from the build of the mended RTL whose stages from the
ECO round on ran with the flow of commit 6a33791 (`runs/mends_build.rst`,
section "From the ECO round with the SPEF read for each corner"): the
sign-off runs of both levels from commits 6a33791 and c1f7e4e
(`runs/corner_spef_push_lane_signoff.txt`,
`runs/corner_spef_fgp_array_signoff.txt`,
`runs/corner_spef_fgp_array_release_signoff.txt`) and the own checks beside
the top's first run.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Array throughput (`bench_cycles_per_particle`) | at most 16 cycles | 13.55 | sign-off bench, `test=workload` |
| Slowest partition (`bench_partition_cycles_per_particle`) | at most 128 cycles | 109.45 | same |
| Latency of a particle at 4 lanes, second beat to result at the top ports less column 0's 9 fixed cycles, no credit waits or result backpressure | at most 256 cycles | 219 (`bench_latency_max`) | sign-off bench, `test=stalls` |
| Bench runs | all pass | 12 of 12 at both levels on RTL, 24 netlist runs at each level | sign-off `bench`, `gatesim` |
| Coverage, lines and branches | at least 90% | 98.9% and 98.3% (partition), 99.1% and 97.9% (top) | sign-off `coverage` |
| Mutants | 26 of 30 and 14 of 20 | partition 30 and 20, top 27 and 18 | sign-off `mutants` |
| Size at `MAC_LANES` = 4 | plan estimate of about 254,000 cells (8 x 30,000 + 14,000) and 64 macros | 393,427 cells after synthesis (8 x 46,114 + 24,515, `synth_cells`), 431,658 placed; 64 macros | sign-off `size`, `make slvt-check` |
| Partition outline (goal `die_area_um2`) | at most 18,896 um2 | 18,895.68 um2 (194.4 x 97.2 um), goal judged and met | sign-off `goals`, `runs/corner_spef_push_lane_signoff.txt` |
| Partition sign-off | SIGNOFF PASS | SIGNOFF PASS, 29 checks, with the release bars | `runs/corner_spef_push_lane_signoff.txt` |
| Partition setup and hold, every mode | met | setup +88.3 ps at SS, hold +4.1 ps | sign-off `slack` |
| Partition utilization | 54% at 2:1 | 53.0% | `make utilization-check` |
| Scan chains | 4 a level, within 5% | partition 1,239 to 1,240 flops, top 1,334 to 1,335 (9 lockups); all 36 flushed on the final netlists, with `scan_en` changed and `scan_out` sampled only on 10 ns shift-cycle boundaries | placement stage, `make scan-shift`, `runs/scan_protocol.rst` |
| Top sign-off | SIGNOFF PASS | SIGNOFF PASS, 30 checks with the release bars, `record` 19 of 19 against the figures of the run with `--record` before it (29 passed) | `runs/corner_spef_fgp_array_release_signoff.txt`, `runs/corner_spef_fgp_array_signoff.txt` |
| Top setup, every mode | met | +10.2 ps (flow final +10.5 ps at SS) | sign-off `slack` |
| Top hold, every mode | met | +4.7 ps (flow final +4.7 ps at FF) | sign-off `slack` |
| Top slew | 320 ps | 298.6 ps at SS, 270.6 ps at FF | sign-off `electrical` |
| Top clock-pin slew at TT | 60 ps | 45.0 ps | sign-off `clocks` |
| Top DRC, LVS, routing, grid, crossings, levels | clean | pass; crossings judge the ring link (`runs/ring_crossings.rst`) | sign-off |
| SLVT share | at most 35% of cells | 8.1% (partition), 5.2% (top), 7.9% (array) | `make slvt-check` |
| Idle standard-cell power | at most 15% of push | 2.6% (partition), 4.0% (array); the top's own cells alone 30.2%, reported and not judged | `make idle-power-check` |
| Static IR at 1.25 times the larger load, both levels | at most 3% | 1.44% on VDD, 1.37% on VSS | `make ir-check` |
| MBIST on the final netlists | within 50,000 cycles | 5,920 cycles, no fail flag; the planted stuck bit is flagged; on the RTL in Icarus 5,920 cycles with no failed assertion | `make mbist-netlist`, `runs/mbist_bench_rtl.rst` |
| Idle clock gates and SRAM reads | off when idle | all 12 bench runs pass with the check; sign-off mutants 14, 103 and 107 each fail it | `make idle-enables`, `runs/idle_enables.rst` |
| Flat timing across the levels | met | met in every mode: setup +0.8 ps (capture, SS), hold +4.3 ps (func, FF) | `make flat-timing`, `runs/flat_timing_corner_spef.txt` |
| Port-register skew across the levels | each partition's port registers and the top's registers at the other end within 5% of the period or 30 ps of their common mean (62.5 ps for `clk`), at SS and FF | **missed**: 17 of 8,772 registers beyond at SS, worst +145.0 ps; 15 of 8,776 at FF, worst +116.5 ps (before the stages from the ECO round ran again: 38 and 37) | `make port-skew` (open), `runs/port_skew_corner_spef_SS.txt`, `runs/port_skew_corner_spef_FF.txt` |
| Four-state reset simulation (Icarus) | no control output unknown | passes on RTL at both levels, with `tck` stopped at the top, and on the final netlists (partition 7 of 7 outputs, top 5 of 5, and 5 of 5 with `tck` stopped) | `make reset-xcheck`, `make reset-xcheck-netlist`, `runs/reset_xcheck.rst` |

## Closed and open

Closed: both levels from RTL to GDS and views with the mended RTL, each
mend with a test that fails on the RTL before it (`make test`), and both
levels signed off by the sign-off command on that build. At the top setup,
hold, slew, clock-pin slew, DRC, LVS, crossings and flat timing are met in
every mode, and no partition input pin is over the views' 320 ps slew
limit. The top's slew misses of the first build of the mended RTL (up to
327.0 ps at FF) came from the flow's ECO, patch, trim and final sessions,
which read the SPEF once and so timed FF without the extracted wires; with
the SPEF read for each corner (commit 7d1668a) those stages repaired them
(`runs/mends_build.rst`). How each pass got there is in
`runs/history.rst`.

Open:

- Port-register skew across the levels, after three attempts
  (`runs/port_skew_attempts.rst`). Every register beyond the rule is a
  single top register of the lane spines and captures next to a partition
  (`free_capture`, `busy_capture`, lane spine, reset spine and result count
  stages), on leaves whose latency differs by region from the spine
  registers that set each group's mean. The partitions' own registers lie
  within the bound. Balancing the tree stage against the port registers did
  not reach them, threshold-voltage swaps in the trim stage took FF from 137
  to 34 and SS from 27 to 24, and delay buffers before the last routing cost
  hold (-30.5 ps on a scan path) and were dropped. On the current build 17
  registers at SS and 15 at FF lie beyond (worst +145.0 ps at SS). The next
  step is in the top's tree stage.

Weaknesses that we found and list:

- The clock balance's swaps can cost hold: on the current build the trim
  read FF hold +6.2 ps before its 21 swaps and +4.7 ps after them;
  sign-off reads +4.7 ps.
- Flat timing's capture setup at SS is +0.8 ps, the thinnest margin of the
  build, against +10.2 ps in the top's sign-off, which times the
  partitions by their views. The handed-off capture SDC of the top reads
  +0.76 ps at SS on the same path (`tile_in_tdata[20]`), 9.4 ps below
  sign-off. In shift and capture our OpenROAD and sta sessions also leave
  more endpoints untimed than func (8,469 at the top, most of them SI pins
  and 2,340 D pins of clocked registers). The cause of either was not
  traced (`runs/handoff.rst`). `make flat-timing` reads the same SDC in
  sta and does not count unconstrained endpoints, so in shift and capture
  it judges only the endpoints that have a constrained path; func and MBIST
  leave none unconstrained at either level.
- The flow's SDC times func with `scan_en` and `test_mode` free and a
  multicycle of 8 from them and to `scan_out`. It rests on the test protocol
  (these pins change only at 10 ns shift-cycle boundaries). The benches now
  check their own stimulus against it (`runs/scan_protocol.rst`), but
  nothing holds a tester's program to it.
- Sign-off's modes hold every wrapper in WS_BYPASS, so the boundary
  register's paths are timed and repaired by the flow alone, not signed off.
- In flat timing the port budgets count from the mean clock arrival at the
  top's own registers. The flat script gets that by filtering the list of
  register latencies in the sign-off command's SDC helpers after the SDC
  sources them. The script fails when that helper is not found or the
  filter finds no register on either side, but a change in what the helper
  returns could still pass unseen.
- The patch stage moves global route guides along the edge strips after the
  global router has counted its congestion, so only the detailed router
  judges the room there; it routed the three moved runs with 0 violations.
- The patch stage's resizer gives a net that it has changed no wire
  (EST-0027), so its slew, setup and hold repairs judge new and changed nets
  without wires, and the margins cover the difference.
- The partitions' `wrck` pins read 63.1 to 124.1 ps of slew at SS on the
  `tck` tree (124.1 ps at `u_lane_3` and `u_lane_7`,
  `scripts/wrck_slew.tcl`), which sign-off's clock-pin slew does not judge.
- `make port-skew`, as recorded, held each pair to 30 ps and counted the
  enables of the collectors' clock gates as port registers. The rule is now
  the sign-off bound about each partition's common mean, without clock-gate
  enables, and the check still reports the pairs beyond 30 ps.
- Surviving mutants with no test, all at the top: one unreachable
  leading-zero bit (10; the sums stay below 2^39) and one equivalent MAC
  buffer enable (13). Three more at the top only keep a clock gate or SRAM reads on
  (14, 103, 107). The bench's idle check catches each of them
  (`make idle-enables`, `runs/idle_enables.rst`), but it reads inside the
  design, which the sign-off's bench may not, so it is built only with
  `IDLE_ENABLES` and the sign-off's mutant count still lists them.
- The credit counters rely on `trst_n`, or Test-Logic-Reset, before `rst_n`
  is released at power-up, because the spine stages that carry the
  partitions' credits have no reset. Every bench now asserts `trst_n` from
  time zero with an edge and releases it before `rst_n`, and a failed
  assertion fails every bench and script; with `trst_n` never asserted the
  MBIST top bench on the RTL fails on `lane_credits` and four other places
  (`runs/mbist_bench_rtl.rst`). The RTL does not enforce the order.
- An earlier four-state run of the top netlist left the ring response
  unknown. On the seventh pass's netlists the MBIST top bench in Icarus
  reads every ring response known and passes in 5,920 cycles. The earlier
  netlist was not kept; a TAP left unreset while the core leaves reset, as
  the old bench's stimulus did, leaves the drained status unknown and is the
  likely cause, not confirmed (`runs/reset_xcheck.rst`).
- The top bench checks the TAP reset with `tck` stopped from Shift-DR, not
  from power-up. Verilator applies an asynchronous clear only on an edge of
  its reset net, and a reset net that powers up low gives none, so a
  power-up with `tck` stopped failed falsely from random starts. The
  power-up case is covered by the four-state check with `tck` stopped
  (`make reset-xcheck`), which sees only unknown outputs.
- The test of a TAP reset by TMS alone (`test=config`) fails on the RTL
  before the mend only from an all-ones or random start, as sign-off's
  gatesim gives the netlists. The bench runs of `make test` start from
  zeros, where it passed before the mend too.
- The four-state reset check sees unknown outputs, not wrong ones. A netlist
  copy with the D pin of the partition's pin reset register tied to 1, so
  that the partition is never reset, passed all 7 outputs (`lane_busy` ended at 1
  and `tile_buffer_free` at 0, against 0 and 1 with the reset).
- No ATPG pattern set exists, so fault coverage is not measured.
- `MAC_LANES` stays at 4. At 2 lanes the partition comes nearest the planned
  30,000 cells but misses both locked throughput goals.

## Tools

The project needs these installed tools and nothing else:

- `signoff`, the sign-off command. Only its SIGNOFF PASS counts as signed off.
- Yosys (with `read_slang`), OpenROAD and OpenSTA (`sta`), Verilator, Icarus
  Verilog (`iverilog`, `vvp`), KLayout with its Python module, and the
  OpenROAD flow's ASAP7 platform in `$FLOW_HOME/platforms/asap7`, read where
  it lies.
- Python 3 with numpy, GNU make, `patch`, `gzip` and `git`, which the
  Makefile and the own checks call.

`build/` holds every generated file and is never committed.

## Use

```
make signoff THREADS=12          # both levels to GDS, the sign-off command on each, and the own checks
make signoff THREADS=12 SIGNOFF_FLAGS=--record    # the same, writing the figures to runs/signoff.csv
make signoff THREADS=12 SIGNOFF_FLAGS=--release   # the same with the release bars, which compare with that record
make test PYTHON=/usr/bin/python3
make handoff                     # writes the hand-off views into build/handoff
make ir-maps                     # static IR pictures of both levels for runs/
python3 scripts/gather_bias.py   # gather bias on a uniform field, about 1.5 minutes on 3 cores
python3 scripts/packet_sweep.py  # cycles a particle against packet size at 4, 3 and 2 lanes, about 14 minutes
```

`make signoff` runs the own checks beside the top's sign-off run, four at a
time on two threads each (`OWN_JOBS`, `OWN_THREADS`), and writes each
step's wall time to `build/signoff/times.log`. `scripts/release_record.py`
turns those files into a run record.

`make test PYTHON=/usr/bin/python3` is the check that CI runs: model, unit
tests, reset check, bench, coverage, mutants, the partition to placement
with its checks, and early sign-off. The own checks also run alone:
`make reset-xcheck-netlist scan-shift mbist-netlist flat-timing port-skew
physical-check`. Stages are synth, floorplan, place, cts, route, eco,
patch, trim, final and views, and each runs again only when the hash of its
inputs changes.

Runs repeat exactly at a fixed thread count (`THREADS`, 4 unless given). The
current build used 12 threads at both levels. An earlier `make signoff
THREADS=12` on a clean checkout gave the same databases as its recorded
passes, built on other thread counts.

## Handoff

`make handoff` writes each level's views from its signed-off final database
into `build/handoff/LEVEL/`: the GDS, a LEF abstract, Liberty at SS, TT and
FF, the final netlist with and without physical-only cells and with supply
pins, the SPEF (ASAP7 has one RC corner), the SDC of each sign-off mode at
SS, TT and FF with the helpers' results written out, and the scan chains as
traced in the netlist. `build/handoff/manifest.csv` gives each file's size,
sha256, commit and run. On the current build it wrote 84 files in 32
minutes on 4 threads, and every SDC reads back in sta; in func and MBIST
each file gives sign-off's worst setup and hold at its corner. Every Liberty view rests on the typical-only `fakeram7_256x32`
model, as does every power figure of the project, so they are estimates for the SRAMs
(`runs/handoff.rst`).

## Documents

| File | Contents |
|---|---|
| `doc/plan.rst` | specification and plan |
| `doc/interface.rst` | ports, registers and formats |
| `doc/test.rst` | scan, TAP, wrapper and memory BIST |
| `doc/integration.rst` | placing the array on a chip |
| `doc/design_review.rst` | review cases and what covers them |
| `runs/history.rst` | the passes of both levels |
| `runs/` | run table, run records, sign-off records and layout pictures |

Folders: `rtl/` (Verilog of `lane/`, `top/` and `common/`), `tb/` and
`tests/` (benches, cases, unit tests), `model/` (reference model),
`constraints/` (SDC of both levels), `flow/` (Tcl flow), `scripts/` (own
checks and the document figures), `signoff/` (sign-off configurations, locked limits, pending list).
