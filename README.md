# Nitra-LLC slice

`llc_slice` is one 128 KB, 16-way slice of the shared last-level cache of a 64-core server processor, with
partitioned replacement: utility monitors count each partition's hits by recency position, a greedy allocator turns
the counts into way quotas at every epoch, and a miss is inserted at its partition's quota position. It is built flat
in ASAP7 for 850 MHz (1.176 ns) with 22 SRAM macros at `PARTITIONS` = 4, taking one lookup per cycle and returning a
line every two cycles.

![placement](runs/r05_place.png)

The picture is the global placement of run r05: the tag row at the top, the compare band, the row of sixteen data
macros in facing pairs with the clock gap at its centre, and the south band.

## Targets and results

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| Sustained hits (bench `test=workload`) | at least 497 lines per 1000 cycles | 500.0 | `make bench`, d056933 |
| Hit latency, idle pipeline (bench `test=latency`) | at most 7 cycles | 5 | `make bench`, d056933 |
| Bench, coverage, mutants (`signoff run --only lock,design,bench,coverage,mutants`) | every run passes; 90% of lines and branches; 85% of 30 and 70% of 20 control mutants | bench, coverage and mutants PASS; 28 of 30 mutants caught | `make function` in a fresh clone, d056933 |
| Clock period at SS after placement | worst slack no worse than -59 ps at this stage (5% of the period), 0 at sign-off | -924.7 ps, TNS -62.9 ns (r04, at 8 partitions: -335.8 ps, -5.86 ns) | r05, 1727ca8 |
| Cell count | about 50,000 planned | 95,274 at `PARTITIONS` = 4 | r05, 1727ca8 |
| SLVT share of cells | at most 32% | 10.1% at synthesis | r05, 1727ca8 |
| Starting utilization | 54% | 54.13% on the placed database, die 463.97 x 314.01 um | r05, 1727ca8 |
| Insertion delay, skew | at most 350 ps, 80 ps | no clock tree yet | |
| Hold buffers | under 10% of cell area | no hold repair yet | |
| Static IR drop | at most 3% per rail | not run | |
| DRC, LVS, antennas | clean | not routed | |


The design is not signed off. The clock tree, routing, GDS and the whole sign-off run are still to come, so the
clock, hold, IR-drop, DRC and LVS targets have no figure yet.

## Open items

- Timing: placed worst slack is -924.7 ps against the -59 ps aim. What is left is the data macros' write data: a
  merged or filled word is encoded from the write line register and driven to the write-data pins in one cycle
  (run records r04 and r05).
- Size: about 95,000 cells against the planned 50,000, mostly in the class, response and miss queues and the
  monitor counters. The outline follows the measured area and is taller than the plan's 283 um.
- Not built yet: scan stitching (flops are swapped to scan flops, chains are not stitched, `scan_out` is tied
  low), the clock tree, routing, GDS, the whole sign-off run in both modes, the hand-off views, the scan shift
  simulation and the four-state reset simulation. RTL freeze is not declared.
- The pipeline model follows the plan's stage list; the RTL writes tags at L3 and retires MSHRs later, and that
  timing is not model-checked (doc/models.rst).
- The flow reads the single macro Liberty files once per corner under one library name, so the fast corner may lack
  macro timing; this matters for hold once the tree is built.
- Two mutants survive the bench (an inverted term of the allocator's winner logic, and the inbound port's head
  class select stuck at 0) and want better tests, although the mutant bars are met.
- The protocol model holds configuration packets on a matching MSHR, which the slice does not.


## Building and testing

The test command is `make ci`, which `.ci/run` calls. It runs `signoff run signoff/llc_slice.toml --only
lock,design,bench,coverage,mutants` beside the flow through global placement and its checks: the flow check (no
unconstrained endpoint, no constraint that matches nothing, legal macros, every supply pin connected), the floorplan
check and `signoff run --early` on the placed database. It takes about 45 minutes on 15 cores.

| target | what it does |
|---|---|
| `make place` | synthesis, floorplan, power grid, taps, scan flop swap and global placement, into `build/flow/` |
| `make check-place` | the flow and floorplan checks and the early sign-off run on the placed database |
| `make check-place-cases` | each bad input in `tests/cases/` must make its check fail |
| `make function` | the sign-off command's function group: lock, design, bench, coverage, mutants |
| `make bench`, `make bench-partitions`, `make bench-cases` | the testbench's runs with Verilator, the extra builds at other partition counts, and the deliberate RTL faults the bench must catch |
| `make model` | the Murphi models of the protocol and the pipeline (needs the Debian package rumur; outside CI) |

Tools: the `signoff` command (version 1.6d), OpenROAD-flow-scripts with its asap7 platform, Yosys with
`read_slang`, OpenROAD, Verilator, Python 3 and, for the models, rumur.

## Documents

- doc/specification.rst: the specification, with floorplan, clocking, power and the derived sizes.
- doc/interface.rst: ports, headers, opcodes, credits, registers, reset, errors and the ordering rules.
- doc/pipeline.rst: the lookup pipeline.
- doc/models.rst: the protocol and pipeline models and what they found.
- doc/testbench.rst: the testbench's runs and scoreboard.
- doc/design_review.rst: the review table.
- doc/integration.rst: notes for the tile integrator.
- runs/: the table of runs and a record of each run that decided something.
