# Nitra-LLC slice

`llc_slice` is one 128 KB, 16-way slice of the shared last-level cache of a 64-core server processor, with
partitioned replacement: utility monitors count each partition's hits by recency position, a greedy allocator turns
the counts into way quotas at every epoch, and a miss is inserted at its partition's quota position. It is built flat
in ASAP7 for 850 MHz (1.176 ns) with 22 SRAM macros at `PARTITIONS` = 4, taking one lookup per cycle and returning a
line every two cycles.

![clock tree](runs/r07_clock_tree.png)

The picture is the database of run r07 after the clock tree: the tag row at the top, the compare band, the row of
sixteen data macros in facing pairs with the clock gap at its centre, and the south band. It is not routed yet.

## Targets and results

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| Sustained hits (bench `test=workload`) | at least 497 lines per 1000 cycles | 500.0 | `make function`, 3058ec8 |
| Hit latency, idle pipeline (bench `test=latency`) | at most 7 cycles | 5 | `make function`, 3058ec8 |
| Bench, coverage, mutants (`signoff run --only lock,design,bench,coverage,mutants`) | every run passes; 90% of lines and branches; mutant bars | all PASS: 11 runs; 100% of lines, 99.0% of branches; 29 of 30 mutants caught, control group 20 of 20 | `make function` rehearsal, 3058ec8 |
| Clock period at SS after placement | worst slack no worse than -59 ps at this stage, 0 at sign-off | -239.6 ps, TNS -7.86 ns after buffering (r07 at 02de64a: -213.0 ps, -3.27 ns) | r08, 3058ec8 |
| Clock period at SS after the tree | 0 at sign-off | -50.2 ps, TNS -0.20 ns (placement estimate) | r07, flow of b83b800 |
| Hold at SS and FF after the tree | 0 at sign-off | +1.1 ps, +3.9 ps (placement estimate) | r07 |
| Cell count | about 50,000 planned | 95,508 at `PARTITIONS` = 4 | r08, 3058ec8 |
| Insertion delay | at most 350 ps | 691.6 ps slow, 514.4 ps fast (placement estimate, lockup latches last) | r07, `make check-clock` |
| Skew | at most 80 ps | 144.6 ps slow, 158.8 ps fast (placement estimate) | r07, `make check-clock` |
| Hold buffers | under 10% of cell area | 2.46% | r07, `make check-cells` |
| SLVT share of cells | at most 32% | 5.30% | r07, `make check-cells` |
| Starting utilization | 54% | 54.29% on the placed database, die 463.97 x 314.28 um | r08, 3058ec8 |
| Global-route overflow | none | none | r07 |
| Scan flush, four-state reset simulation | every chain shifts; no control output unknown after reset | PASS, 16 chains; PASS | r07 tree's netlist, `make scan-flush`, `make xprop` |
| Static IR drop | at most 3% per rail | not run (no routed database) | |
| DRC, LVS, antennas | clean | not routed | |

The design is not signed off. No routed database, GDS or whole sign-off run exists yet: detailed routing was
stopped in its first pass (run record r07), so timing with extracted parasitics, IR drop, DRC and LVS have no figure.

## Open items

- Routing: the detailed route of r07 was stopped at 20% of its first pass; the GDS, `make signoff` and the
  hand-off views follow it.
- Timing: after buffering the worst placed paths are the response queue's output selection, whose entry
  registers the placer keeps at the north edge near the issue logic while the output registers stand at the south
  edge, -239.6 ps (run record r08). The queues' entries want a region in the south band or a head entry selected a
  cycle ahead. After r07's tree and repair the slow corner read -50.2 ps.
- Clock: insertion delay is over the 350 ps limit at both corners with the planned trunk (flops at 468 to 530 ps
  on M5 wiring); in r07 skew exceeded 80 ps because the lockup latches, placed at the next flop of their chain,
  arrived last. They are now placed beside the launching flop, which no tree has been measured with yet. The
  trunk's M7 layer cannot be set for one net in this OpenROAD, only its double width and spacing rule.
- Gate-level bench (sign-off's gatesim, rehearsed on the tree's database): it passes from random start states and
  fails from the all-ones start at its first check, with the valid and credit outputs high while `rst_n` is low;
  the cause is not yet found (run record r07).
- Global routing runs without the flow's repair rounds, whose hold repair took over an hour here; what routing
  leaves is to be repaired on the routed database.
- Size: about 95,000 cells against the planned 50,000. The outline follows the measured area.
- RTL freeze is not declared: the response queue's output path still needs a change.
- The scan flush takes about 18 minutes in Icarus on this netlist.
- One mutant survives (rank_unit.sv:235, a holding register's bit inverted while its write enable is low), which
  appears equivalent but whose proof timed out.
- The pipeline model follows the plan's stage list; the RTL writes tags at L3 and retires MSHRs later, and that
  timing is not model-checked (doc/models.rst).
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
| `make layout` | the clock tree, routing, fill, final database and GDS after placement |
| `make signoff` | the layout from a clean checkout, `signoff run signoff/llc_slice.toml` in both modes, and the project's own checks: scan flush, four-state reset simulation, clock budget, cell shares |
| `make scan-flush`, `make xprop`, `make sim-cases` | the scan shift simulation through all 16 chains and the four-state reset simulation, in Icarus on the final netlist, and their bad inputs |
| `make check-clock`, `make check-cells`, `make checks-cases` | insertion delay and skew over every flop, latch and macro clock pin at both corners in both modes; hold-buffer and SLVT shares; their bad inputs |
| `make power-sources` | the bump sites for the static drop analysis, written into signoff/power_sources.toml |

Tools: the `signoff` command (version 1.6d), OpenROAD-flow-scripts with its asap7 platform, Yosys with
`read_slang`, OpenROAD, Verilator, Icarus Verilog, Python 3 and, for the models, rumur.

## Documents

- doc/specification.rst: the specification, with floorplan, clocking, power and the derived sizes.
- doc/interface.rst: ports, headers, opcodes, credits, registers, reset, errors and the ordering rules.
- doc/pipeline.rst: the lookup pipeline.
- doc/models.rst: the protocol and pipeline models and what they found.
- doc/testbench.rst: the testbench's runs and scoreboard.
- doc/design_review.rst: the review table.
- doc/integration.rst: notes for the tile integrator.
- runs/: the table of runs and a record of each run that decided something.
