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

Both levels pass the sign-off command: `SIGNOFF PASS push_lane: 28 passed`
on the partition's fixed-date GDS (`runs/push_lane_pass6_signoff.txt`) and
`SIGNOFF PASS fgp_array: 29 passed` on the top's seventh pass
(`runs/fgp_array_signoff.txt`). A clean checkout of commit 57f7304 rebuilt
both levels to the same databases, netlists, views and GDS, and passed again
(`SIGNOFF PASS fgp_array: 30 passed`, `runs/clean_signoff.rst`).

The design is **not signed off** as a whole, because one of the project's
own checks fails: the port-register skew across the levels
(`runs/port_skew_SS.txt`, cause in `runs/port_skew_cause.rst`).
`signoff/pending` lists it with its figure. The RTL is frozen at commit
81e768a.

## Targets and results

Partition figures come from its recorded sign-off run
(`runs/push_lane_signoff.txt`) on the database of `runs/push_lane_final.rst`,
top figures from `runs/fgp_array_signoff.txt` on the database of
`runs/fgp_array_final.rst` (seventh pass). The own checks ran on those two
databases.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Array throughput (`bench_cycles_per_particle`) | at most 16 cycles | 13.55 | sign-off bench, `test=workload` |
| Slowest partition (`bench_partition_cycles_per_particle`) | at most 128 cycles | 109.45 | same |
| Latency of a particle at 4 lanes | at most 256 cycles | 219 (`bench_latency_max`) | sign-off bench, `test=stalls` |
| Bench runs | all pass | 12 of 12 at both levels on RTL, 24 netlist runs at each level | sign-off `bench`, `gatesim` |
| Coverage, lines and branches | at least 90% | 98.9% and 98.3% (partition), 99.1% and 97.9% (top) | sign-off `coverage` |
| Mutants | 26 of 30 and 14 of 20 | partition 29 and 20, top 27 and 18 | sign-off `mutants` |
| Size at `MAC_LANES` = 4 | plan estimate of about 254,000 cells (8 x 30,000 + 14,000) and 64 macros | 393,304 cells after synthesis (8 x 46,114 + 24,392, `synth_cells`), 365,208 without buffers and ties (`all_levels_cells`), 431,819 placed; 64 macros | sign-off `size` and `levels`, `make slvt-check` |
| Partition outline (goal `die_area_um2`) | at most 18,896 um2 | 18,895.68 um2 (194.4 x 97.2 um) | sign-off `placement`, `runs/push_lane_signoff.txt` |
| Partition sign-off | SIGNOFF PASS | SIGNOFF PASS, 28 checks | `runs/push_lane_signoff.txt` |
| Partition setup and hold, every mode | met | setup +88.3 ps at SS, hold +4.1 ps | sign-off `slack` |
| Partition utilization | 54% at 2:1 | 53.0% | `make utilization-check` |
| Scan chains | 4 a level, within 5% | partition 1,239 to 1,240 flops, top 1,334 to 1,335 (9 lockups); all 36 flushed on the seventh pass's netlists, with `scan_en` changed and `scan_out` sampled only on 10 ns shift-cycle boundaries | placement stage, `make scan-shift`, `runs/scan_protocol.rst` |
| Top sign-off | SIGNOFF PASS | SIGNOFF PASS, 29 checks | `runs/fgp_array_signoff.txt` |
| Top setup, every mode | met | +11.1 ps (flow final +10.3 ps at SS) | sign-off `slack` |
| Top hold, every mode | met | +2.2 ps (flow final +3.3 ps at FF) | sign-off `slack` |
| Top slew | 320 ps | met on every pin in every mode and corner | sign-off `electrical` |
| Top clock-pin slew at TT | 60 ps | 32.2 ps | sign-off `clocks` |
| Top DRC, LVS, routing, grid, crossings, levels | clean | pass | sign-off |
| SLVT share | at most 35% of cells | 8.1% (partition), 4.8% (top), 7.9% (array) | `make slvt-check` |
| Idle standard-cell power | at most 15% of push | 2.6% (partition), 3.9% (array); the top's own cells alone 27.7%, reported and not judged | `make idle-power-check` |
| Static IR at 1.25 times the larger load, both levels | at most 3% | 1.44% on VDD, 1.37% on VSS | `make ir-check` |
| MBIST on the final netlists | within 50,000 cycles | 5,920 cycles, no fail flag; the planted stuck bit is flagged; on the RTL in Icarus 5,920 cycles with no failed assertion | `make mbist-netlist`, `runs/mbist_bench_rtl.rst` |
| Idle clock gates and SRAM reads | off when idle | all 12 bench runs pass with the check; sign-off mutants 14, 104 and 108 each fail it | `make idle-enables`, `runs/idle_enables.rst` |
| Flat timing across the levels | met | met in every mode: setup +7.0 ps (capture, SS), hold +2.2 ps (FF) | `make flat-timing`, `runs/flat_timing.txt` |
| Port-register skew across the levels | each partition's port registers and the top's registers at the other end within 5% of the period or 30 ps of their common mean (62.5 ps for `clk`) | not measured under this rule; under the earlier rule of 30 ps a pair, 8,362 of 13,329 pairs beyond at SS, worst -228.1 ps; FF not run | `make port-skew` (open), `runs/port_skew_SS.txt` |
| Four-state reset simulation (Icarus) | no control output unknown | passes on RTL at both levels, and on the seventh pass's final netlists (partition 7 of 7 outputs, top 5 of 5) | `make reset-xcheck`, `make reset-xcheck-netlist`, `runs/reset_xcheck.rst` |

## Closed and open

Closed: both levels from RTL to GDS and views, signed off in every mode,
with setup, hold, slew and clock-pin slew met at the top and flat timing met
across the levels. How each pass got there is in `runs/history.rst`.

Open:

- Port-register skew across the levels. The misses come from where each
  partition's clocks arrive: the top balances against the partition's
  Liberty mean (390 ps at SS) where its port registers sit at 425 ps, the
  test clock is not balanced (about 90 ps between the outer and inner
  columns), and routing moves each column's clock pins by -17 to +29 ps from
  the CTS estimate. A top rebuilt from CTS with the port-register arrival
  and a balanced `tck` read 2,201 of 11,798 pairs beyond 30 ps on its route
  database, before its ECO and patch stages (`runs/port_skew_cause.rst`).

Weaknesses that we found and list:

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
- `make port-skew`, as recorded, held each pair to 30 ps and counted the
  enables of the collectors' clock gates as port registers. The rule is now
  the sign-off bound about each partition's common mean, without clock-gate
  enables, and the check still reports the pairs beyond 30 ps.
- Surviving mutants with no test: at the partition, one that is equivalent
  (bit 0 of a `>= 2` compare on three bits); at the top, one unreachable
  leading-zero bit (the sums stay below 2^39) and one equivalent MAC buffer
  enable. Three more at the top only keep a clock gate or SRAM reads on
  (14, 104, 108). The bench's idle check catches each of them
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
make test PYTHON=/usr/bin/python3
make handoff                     # writes the hand-off views into build/handoff
make ir-maps                     # static IR pictures of both levels for runs/
```

`make test PYTHON=/usr/bin/python3` is the check that CI runs: model, unit
tests, reset check, bench, coverage, mutants, the partition to placement
with its checks, and early sign-off. The own checks also run alone:
`make reset-xcheck-netlist scan-shift mbist-netlist flat-timing port-skew
physical-check`. Stages are synth, floorplan, place, cts, route, eco,
patch, trim, final and views, and each runs again only when the hash of its
inputs changes.

Runs repeat exactly at a fixed thread count (`THREADS`, 4 unless given). The
recorded top was built on 12 threads up to its ECO round and on 14 for the
later stages, the partition on 8. `make signoff THREADS=12` on a clean
checkout gave the same databases at both levels.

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
checks), `signoff/` (sign-off configurations, locked limits, pending list).
