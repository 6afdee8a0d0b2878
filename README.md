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

![fgp_array after routing](runs/fgp_array_final.png)

Both levels pass the sign-off command. The partition `push_lane` reads
`SIGNOFF PASS push_lane: 28 passed` on its GDS streamed with fixed dates
(`runs/push_lane_pass6_signoff.txt`), and the top `fgp_array` reads
`SIGNOFF PASS fgp_array: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record`
on the seventh pass (`runs/fgp_array_signoff.txt`). `make signoff
THREADS=12` on a clean checkout of commit 57f7304 rebuilt both levels to
the same databases, netlists, views and GDS, and the sign-off runs on that
build passed with the same figures, the top's with levels and record judged
(`SIGNOFF PASS fgp_array: 30 passed`, `runs/clean_signoff.rst`).

The design is **not signed off** as a whole, because one of the project's
own checks fails: the port-register skew across the levels, with 8,362 of
13,329 register pairs beyond 30 ps at SS (`runs/port_skew_SS.txt`, cause in
`runs/port_skew_cause.rst`). `signoff/pending` lists it with its figure,
and would list any check of the sign-off command that did not pass.
The RTL is frozen at commit 81e768a; a later change under `rtl/`
names the report, review finding or failing test that calls for it.

## Targets and results

Each figure names the run or check that made it. Partition figures come from
the recorded sign-off run (`runs/push_lane_signoff.txt`, `runs/signoff.csv`)
on the database of `runs/push_lane_final.rst`; top figures from
`runs/fgp_array_signoff.txt` on the database of `runs/fgp_array_final.rst`
(seventh pass).
The project's own checks ran on those two databases.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Array throughput (`bench_cycles_per_particle`) | at most 16 cycles | 13.55 | sign-off bench, `test=workload` |
| Slowest partition (`bench_partition_cycles_per_particle`) | at most 128 cycles | 109.45 | same |
| Latency of a particle at 4 lanes | at most 256 cycles | 219 (`bench_latency_max`) | sign-off bench, `test=stalls` |
| Bench runs | all pass | 12 of 12 at both levels on RTL, 24 netlist runs at each level | sign-off `bench`, `gatesim` |
| Coverage, lines and branches | at least 90% | 98.9% and 98.3% (partition), 99.1% and 97.9% (top) | sign-off `coverage` |
| Mutants | 26 of 30 and 14 of 20 | partition 29 and 20, top 27 and 18 | sign-off `mutants` |
| Partition sign-off | SIGNOFF PASS | SIGNOFF PASS, 28 checks | `runs/push_lane_signoff.txt` |
| Partition setup and hold, every mode | met | setup +88.3 ps at SS, hold +4.1 ps | sign-off `slack` |
| Partition utilization | 54% at 2:1 | 53.0% (194.4 x 97.2 um) | `make utilization-check` |
| Scan chains | 4 a level, within 5% | partition 1,239 to 1,240 flops, top 1,334 to 1,335 (9 lockups); all 36 flushed on the seventh pass's netlists | placement stage, `make scan-shift` |
| Top sign-off | SIGNOFF PASS | SIGNOFF PASS, 29 checks | `runs/fgp_array_signoff.txt` |
| Top setup, every mode | met | met at every corner in every mode (sign-off `slack`: setup +11.1 ps; flow final +10.3 ps at SS) | sign-off `slack` |
| Top hold, every mode | met | met in every mode (sign-off `slack`: hold +2.2 ps; flow final +3.3 ps at FF) | sign-off `slack` |
| Top slew | 320 ps | met on every pin in every mode and corner (2 pins over in the sixth pass, 12 in the fifth) | sign-off `electrical` |
| Top clock-pin slew at TT | 60 ps | met on every register clock pin | sign-off `clocks` |
| Top DRC, LVS, routing, grid, crossings, levels | clean | pass | sign-off |
| SLVT share | at most 35% of cells | 8.1% (partition), 4.9% (top), 7.9% (array) | `make slvt-check` |
| Idle standard-cell power | at most 15% of push | 2.6% (partition), 3.9% (array); the top's own cells alone 27.7%, reported and not judged | `make idle-power-check` |
| Static IR at 1.25 times the larger load, both levels | at most 3% | 1.44% on VDD, 1.37% on VSS | `make ir-check` |
| MBIST on the final netlists | within 50,000 cycles | 5,920 cycles, no fail flag; the planted stuck bit is flagged | `make mbist-netlist` |
| Flat timing across the levels | met | met in every mode: setup +7.0 ps (capture, SS), hold +2.2 ps (FF) | `make flat-timing`, `runs/flat_timing.txt` |
| Port-register skew across the levels | 30 ps a pair | 8,362 of 13,329 pairs beyond at SS, worst -228.1 ps (fifth pass: 6,712 of 11,442, worst -208.0 ps); FF not run, since the target stops at the first corner that fails | `make port-skew` (open), `runs/port_skew_SS.txt` |
| Four-state reset simulation (Icarus) | no control output unknown | passes on RTL at both levels, and on the seventh pass's final netlists (partition 7 of 7 outputs, top 5 of 5) | `make reset-xcheck`, `make reset-xcheck-netlist`, `runs/reset_xcheck.rst` |

## What is closed and what is open

Closed:

- The partition, from synthesis to GDS and its views, signed off in every
  mode. A rebuild from an empty build folder repeated its recorded figures
  exactly (`runs/push_lane_rebuild_signoff.txt`).
- Top setup in every mode (-247.0 ps in the third pass). Hold is no longer
  repaired on the placement estimate at the route stage but on the global
  routes, after a tree-stage repair with 15 ps in hand; the ECO round then
  repairs setup and hold on the extracted wires and routes the block again
  (`runs/fgp_array_fourth_final.rst`).
- Top hold and clock-pin slew in every mode. The patch stage upsizes or
  buffers clock leaves, repairs slew, setup and hold on the extracted wires
  and routes the block again on its kept guides; the trim stage then mends
  the last two hold misses by threshold-voltage swaps with no new wire
  (`runs/fgp_array_fifth_final.rst`). Top slew misses fell from 40 to 12.
- Ten of those twelve slew misses, spine taps of about 220 um: the patch
  stage now puts repeaters at most 100 um apart on every net whose extracted
  slew is over 288 ps at any pin, partition pins included (441 repeaters on
  206 nets), since the resizer sees no wire on a net that it has changed
  (`runs/fgp_array_final.rst`). The partitions' input pins, which their views
  do not limit, fell from up to 1,135 ps to 380 ps.
- The last two, the scan wires of about 200 um from the first channel of
  the south row to the west block, which the global router took along the
  strip between the partitions and the die's south edge on M2 (577 and
  501 ps at SS). In its incremental mode the global router does not see
  routing obstructions made in the patch stage, so the stage now moves the
  guides of any run over 100 um along such a strip from M2 or M4 to M6, with
  via guides at its ends; the three runs routed on M6 with no violation
  (`runs/fgp_array_final.rst`).
- The GDS of both levels is written with fixed dates, so that streaming a
  partition again no longer voids its sign-off run for the top's `levels`.
- Flat timing across the levels, in every mode and corner. The flat run now
  counts the top's port budgets from the mean clock arrival at the top's own
  registers, as the top's sign-off does.
- The top's shift hold at `scan_out[35]`, slew from 1,140 pins to 40, a core
  reset at the tile-number wrap, a test of deep FMA cancellations, and RTL
  freeze at commit 81e768a, as before.

Open (see `signoff/pending` for each figure):

- Port-register skew across the levels (own check): 8,362 of 13,329 pairs
  beyond 30 ps at SS on the seventh pass, worst -228.1 ps, between the
  partitions' `out_valid` registers and the collectors' clock gates. The
  misses come from where each partition's clocks arrive
  (`runs/port_skew_cause.rst`). The top's branch balance takes the
  partition's Liberty mean (390 ps at SS) where its port registers sit at
  425 ps, the test clock is not balanced (the `wrck` pins of the outer
  columns arrive 90 ps after those of the inner ones), and the routed trunk
  moves each column's clock pins by -17 to +29 ps from the CTS estimate.
  The ECO and patch stages move the clock pins again, by up to 21 ps.
  Shifting each partition's clocks alone would leave 230 pairs over. A
  trial swap of threshold voltages on 24 clock buffers of the final
  database, with no new wire, cut the clk pairs beyond 30 ps from 2,916 to
  289 and left the 5,439 `tck` pairs, since no buffer serves the outer
  columns' `wrck` pins alone. Closing it means a views figure for the port
  registers, a balanced test clock, that swap after the last routing, and
  routing the top again from its CTS stage. The pair count grew from 11,442 in the fifth
  pass, all of it in the `tck` pairs of six partitions; that growth has not
  been traced.

Weaknesses that we found and list:

- The flow's SDC times func with `scan_en` and `test_mode` free and a
  multicycle of 8 from them and to `scan_out`. It rests on the test protocol
  (these pins change only between 10 ns shift cycles) and has no assertion.
- Sign-off's modes hold every wrapper in WS_BYPASS, so the boundary
  register's paths are timed and repaired by the flow alone, not signed off.
- In flat timing the port budgets count from the mean clock arrival at the
  top's own registers. The flat script gets that by filtering the list of
  register latencies in the sign-off command's SDC helpers after the SDC
  sources them; a change of those helpers could undo it unseen.
- The partitions' views carry no slew limit on their pins, so sign-off does
  not judge the slew that the top drives into them. The patch stage holds
  them to 320 ps where it adds repeaters; on the seventh pass's final top,
  5 partition pins read 368 to 380 ps at SS, worst
  `u_lane_7/tile_write_data[48]` at 379.5 ps (probe session with a 320 ps
  limit set on every pin, `runs/fgp_array_final.rst`).
- The patch stage moves global route guides along the edge strips after the
  global router has counted its congestion, so only the detailed router
  judges the room there; it routed the three moved runs with 0 violations.
- The patch stage's resizer gives a net that it has changed no wire
  (EST-0027), so its slew, setup and hold repairs judge new and changed nets
  without wires, and the margins cover the difference.
- The partitions' `wrck` pins read 55 to 98 ps of slew at SS on the `tck`
  tree, which sign-off's clock-pin slew does not judge.
- The cross-level skew check holds each pair to 30 ps, stricter than the two
  levels' own rule of 30 ps from each level's mean, and counts the enable
  pins of the collectors' clock gates as port registers.
- Surviving mutants with no test: at the partition, one that is equivalent
  (bit 0 of a `>= 2` compare on three bits); at the top, one unreachable
  leading-zero bit (the sums stay below 2^39), one equivalent MAC buffer
  enable, and three that only keep clock gates or SRAM reads on.
- The netlist MBIST bench, run on the RTL in Icarus, fails 12 `lane_credits`
  assertions right after reset and still passes. Its `trst_n` starts low with
  no falling edge, so the TAP's reset synchronizer, the wrappers and the
  partitions' outputs stay unknown until the first `tck` edge, after the
  core's reset. The credit counters then take unknown pulses from the spine
  stages, which have no reset (`runs/mbist_bench_rtl.rst`). With a falling
  edge on `trst_n` no assertion fails. On silicon the counters rely on
  `trst_n`, or Test-Logic-Reset, before `rst_n` is released.
- An earlier four-state run of the top netlist left the ring response
  unknown. On the seventh pass's netlists the MBIST top bench in Icarus
  reads every ring response known and passes in 5,920 cycles; the earlier
  case was not traced.
- The four-state reset check sees unknown outputs, not wrong ones. A netlist
  copy with the D pin of the partition's pin reset register tied to 1, so
  that the partition is never reset, passed all 7 outputs (`lane_busy` ended at 1
  and `tile_buffer_free` at 0, against 0 and 1 with the reset).
- `MAC_LANES` stays at 4. At 2 lanes the partition comes nearest the planned
  30,000 cells but misses both locked throughput goals (16 and 128 cycles).

## Tools

The project needs the installed tools named below and nothing else:

- `signoff`, the sign-off command. Only its SIGNOFF PASS counts as signed off.
- Yosys (with `read_slang`), OpenROAD and OpenSTA, Verilator, Icarus Verilog,
  KLayout with its Python module, and the OpenROAD flow's ASAP7 platform in
  `$FLOW_HOME/platforms/asap7`, read where it lies.
- Python 3 with numpy for the reference model.

`build/` holds every generated file and is never committed.

## Use

```
make test                       # the CI set: model, unit tests, reset check, bench, coverage,
                                # mutants, partition to placement with its checks, early sign-off
make final BLOCK=push_lane      # partition to GDS, then make views BLOCK=push_lane
make final BLOCK=fgp_array      # top to GDS, with the partition's views and GDS
make signoff                    # both levels to GDS, the sign-off command, and the own checks
make reset-xcheck-netlist scan-shift mbist-netlist flat-timing port-skew physical-check
make handoff                    # the views of both levels for an integrator, in build/handoff
make ir-maps                    # static IR pictures of both levels for runs/
python3 -m model.gen_cases      # regenerates tests/cases/
```

Stages are synth, floorplan, place, cts, route, eco, patch, trim, final and
views. The eco stage repairs the routed block on its extracted wires and
routes it again. The patch stage mends the last misses on the routed block:
clock leaves, long nets (repeaters at most 100 um apart at the top), slew,
setup and hold; it gives the changed nets new global routes, moves the
guides of runs over 100 um along the strips between the partitions and the
die's edge to M6 at the top, and routes every net again in detail on its
guides. The trim stage mends hold misses left
after that by threshold-voltage swaps, with no new wire. Each stage keeps a
hash of its inputs in `build/BLOCK/stamps/` and runs again only when that
hash changes. The GDS is written with fixed dates, so that a stream written
again from the same database is the same file.

Runs repeat exactly at a fixed thread count (`THREADS`, 4 unless given), and
may differ at another. The recorded top was built on 12 threads up to its ECO
round (fourth pass, `runs/fgp_array_fourth_final.rst`) and on 14 for the
patch, trim and final stages (`runs/fgp_array_final.rst`); the recorded
partition on 8 threads (`runs/push_lane_final.rst`). The later passes
started again from the top's ECO database. `make signoff THREADS=12` on a
clean checkout of commit 57f7304, with an empty build folder, gave the same
databases, netlists, views and GDS at both levels, and the same own-check
results, and both sign-off runs passed on it (`runs/clean_signoff.rst`).

## Handoff

`make handoff` writes each level's views from its signed-off final database
into `build/handoff/LEVEL/`: the GDS, a LEF abstract, Liberty at SS, TT and
FF, the final netlist with and without physical-only cells and with supply
pins, the SPEF (ASAP7 has one RC corner), the SDC of each sign-off mode with
the helpers' results written out, and the scan chains as traced in the
netlist. `build/handoff/manifest.csv` gives each file's size, sha256, commit
and run. Every Liberty view rests on the typical-only `fakeram7_256x32`
model, as does every power figure of the project, so they are estimates for the SRAMs
(`runs/handoff.rst`).

## Layout of the repository

| Folder | Contents |
|---|---|
| `doc/` | specification, interface notes, review table |
| `rtl/` | Verilog: `lane/` (partition), `top/`, `common/` (wrappers) |
| `tb/` | top-level testbench and the macro model |
| `model/` | reference model and case generator |
| `tests/` | generated cases and unit benches |
| `constraints/` | SDC of both levels for every mode |
| `flow/` | Tcl flow library and per-block setup and floorplan |
| `scripts/` | the project's own checks |
| `signoff/` | sign-off configurations, locked limits, pending list |
| `runs/` | run table, run records and layout pictures |
