# Nitra-LLC slice

`llc_slice` is one 128 KB, 16-way slice of the shared last-level cache of a 64-core server processor, with
partitioned replacement: utility monitors count each partition's hits by recency position, a greedy allocator turns
the counts into way quotas at every epoch, and a miss is inserted at its partition's quota position. It is built flat
in ASAP7 for 850 MHz (1.176 ns) with 22 SRAM macros at `PARTITIONS` = 4, taking one lookup per cycle and returning a
line every two cycles.

![layout](runs/r11_layout.png)

The picture is the routed database of run r11 (commit 9b8701e, routed with one iteration of the detailed router): the
tag row at the top, the compare band, the row of sixteen data macros in facing pairs with the clock gap at its
centre, and the south band with the response and miss queues. The placement of run r09, with the south band held,
is in runs/r09_place.png.

## Targets and results

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| Sustained hits (bench `test=workload`) | at least 497 lines per 1000 cycles | 500.0 | `make function`, 3058ec8 |
| Hit latency, idle pipeline (bench `test=latency`) | at most 7 cycles | 5 | `make function`, 3058ec8 |
| Bench, coverage, mutants (`signoff run --only lock,design,bench,coverage,mutants`) | every run passes; 90% of lines and branches; mutant bars | all PASS: 11 runs; 100% of lines, 99.0% of branches; 29 of 30 mutants caught, control group 20 of 20 | `make function` rehearsal, 3058ec8 |
| Clock period at SS after placement | worst slack no worse than -59 ps at this stage, 0 at sign-off | -56.0 ps, TNS -0.25 ns after buffering, with the south band held (r08 without it: -239.6 ps, -7.86 ns) | r09, RTL of 3058ec8, flow of 7f3b479 |
| Clock period at SS after the tree | 0 at sign-off | -8.5 ps, TNS -0.02 ns (placement estimate; r10 without the band: -8.6 ps, -0.07 ns) | r09 |
| Hold at SS and FF after the tree | 0 at sign-off | -6.7 ps, -1.4 ps (placement estimate, after legalizing the hold buffers; r10: -1.3 ps, +4.3 ps) | r09 |
| Clock period and hold at global route | 0 at sign-off | setup -261.9 ps at SS (TNS -47.3 ns), hold -34.8 ps at SS and -64.7 ps at FF, with the global router's estimate | r10 |
| Clock period and hold, routed, `func` | 0 at sign-off | setup -319.8 ps at SS (TNS -97.3 ns, 1,685 endpoints), +143.0 ps at FF; hold -23.8 ps at SS, -83.5 ps at FF (401 endpoints); flow extraction, own timing sessions, before any repair on the routed database | r11, 9b8701e |
| Clock period and hold, routed, `shift` | 0 at sign-off | setup +4,616.1 ps at SS; hold +7.5 ps at SS, -10.4 ps at FF (12 endpoints) | r11, 9b8701e |
| Cell count | about 50,000 planned | 95,508 at `PARTITIONS` = 4 | r08 to r10, 3058ec8 |
| Insertion delay | at most 350 ps | 628.9 ps at SS, `func`, routed with extracted wires (r09's tree, placement estimate: 709.5 ps slow, 494.2 ps fast) | r11, `make check-clock` |
| Skew | at most 80 ps | 346.8 ps at SS, `func`, routed: data macro words 12 to 15 hung on a tap arrive from 282.1 ps, flops 504.9 to 628.9 ps (r09's tree, placement estimate: 111.8 ps) | r11, `make check-clock` |
| Hold buffers | under 10% of cell area | 1.98% (4,722 buffers) on the final database (r09's tree: 3.38%) | r11, `make check-cells` |
| SLVT share of cells | at most 32% | 6.47% on the final database (r09's tree: 6.19%) | r11, `make check-cells` |
| Starting utilization | 54% | 54.45% on the placed database, die 463.97 x 314.28 um | r09 |
| Global-route overflow | none | none, 2.17 m of wire | r10 |
| Scan flush, four-state reset simulation | every chain shifts; no control output unknown after reset | PASS, 16 chains; PASS | r07 tree's netlist, `make scan-flush`, `make xprop` |
| Detailed routing | no violation | 53,630 after the router's one iteration (77 min on 15 threads), the flow's limit; most on M2 in the compare, tag and south bands | r11 |
| Static IR drop | at most 3% per rail | 4.12% VDD, 4.29% VSS in the flow's own analysis (default sources, not the bump sites); the sign-off's `ir` not run | r11 |
| Antennas | clean | the flow's check after routing: 0 nets; the sign-off's `antenna` is N/A (the kit has no antenna rules) | r11 |
| Sign-off timing, `func` and `shift` (`signoff run --only corners,parasitics,slack,clocks,electrical`, verdict FAIL) | 0 at every corner; slew, capacitance, fanout within limits | slack OPEN: `func` setup -319.8 ps at SS (1,684 endpoints), -13.4 ps at TT; hold -35.6 ps at SS, -46.4 ps at TT, -68.4 ps at FF (167 endpoints); `shift` hold -35.6, -46.4, -67.4 ps; electrical FAIL: 2,611 slew and 20 capacitance misses at SS; clocks FAIL: clock pin slew up to 300.4 ps at TT (limit 60 ps, 164 pins), port register skew 83.4 ps at SS (limit 58.8 ps); corners and parasitics PASS | r11, 9b8701e |
| Sign-off layout groups (`--only placement,macros,grid,routing,antenna`) | pass | placement PASS, grid PASS, macros PASS, antenna N/A (the kit has no antenna rules); routing had not ended after 30 min and was stopped | r11, 9b8701e |
| LVS (`signoff run --only drc,lvs`) | clean | OPEN: 2,901 shorts, VDD to VSS among them; 6 of 7 items pass | r11, 9b8701e |
| DRC | clean | not judged to the end: the deck cuts the GDS into 301 windows, 26 of which took 14 min at 3 in parallel, and the run was stopped; those 26 hold 22,471 markers, most of them via rules of the power grid's layers (V5.M6, V4.M5, V7.M8) and M4 spacing | r11, 9b8701e |

The design is not signed off, and no whole sign-off run exists yet. Run r10 took a clean checkout with `make
signoff` through the clock tree and global routing; run r11 resumed it with the detailed router held to one
iteration and reached a routed database and a GDS, dirty (53,630 router violations, setup -319.8 ps at SS), and
was stopped before the whole sign-off run, which could not have ended within the working day. Groups of the
sign-off were run on their own on it (run record r11). runs/signoff.csv is not written yet.

The RTL is frozen at commit 3058ec8 (specification, section "RTL freeze").

## Open items

- Routing: one iteration of the detailed router takes 77 to 141 minutes (15 and 8 threads) and leaves 53,630
  violations; its next iterations reroute every window again and were slower still (r11's second reached a tenth
  in 8.7 min against 3.6), so the flow stops the router after one (flow/route.mk) and the routed database is dirty.
  The markers lie in the logic bands, most in the compare band (13,012 of 43,031 listed in 25 um of height), though
  no band's cell density is over 41%; the cell count (112,617 standard cells) and the logic's pin density set the
  router's work, and the power grid's M2-to-M5 via stacks every 5.4 um take M3 and M4 tracks there (share not
  measured). Less global-route capacity on M2 and M3 (0.60 and 0.45) was tried in r09 and dropped for its timing
  (run records r09, r10, r11). The whole sign-off run and runs/signoff.csv follow a routed database that a run
  can reach with time left for them.
- Routed timing (r11, before any repair on the routed database): setup -319.8 ps at SS (1,685 endpoints), worst
  on the tag row clock gates' enables, with single gates driving long wires and a launching flop clocked 169 ps
  after the gate; hold -83.5 ps at FF on the inbound data ports (401 endpoints). flow/eco.tcl (`make eco`), the
  repair on extracted parasitics, has still not run on a routed database, and stays outside the layout's chain
  until it has.
- Sign-off groups on r11 (run record r11): slew and capacitance fail (2,611 and 20 pins at SS, worst on the scan
  enable pins of the clock gates' copies, which the tree's plan wires across the die), since no design repair runs
  after global routing; LVS finds 2,901 shorts, VDD to VSS among them, most likely those that the router's single iteration left (it counted 5,835 on M2); the
  DRC deck did not reach its end (26 of 301 windows), and the windows it finished show most markers on the power
  grid's via layers (V5.M6, V4.M5, V7.M8), to be read against the deck's rules before the next pass.
- Clock: insertion delay is over the 350 ps limit at both corners with the planned trunk (flops at 598 to 710 ps
  slow in r09). Skew: in r10 four data macros hung on a tap buffer arrived up to 376 ps before the latest flop,
  because the balancing took each tap's group by its mean; in r09's tree the macro pins arrived with the
  registers (612 to 696 ps slow, skew 111.8 ps). Balancing each macro clock pin as a group of its own was tried on
  r09's placement and dropped: the post-tree repair then started from 1,379 failing endpoints (worst -188.9 ps)
  against 275 without it, mostly the line register behind the data macros' decoders and the class queues' clock
  gate enables; the cause was not found. In r10 the registers alone spread 127.6 ps. The trunk's M7 layer cannot be
  set for one net in this OpenROAD, only its double width and spacing rule. Routed (r11, r10's tree), the flops
  arrive at 504.9 to 628.9 ps at SS and the early macro pins from 282.1 ps (skew 346.8 ps); six tap buffers drive
  nothing, since no register chose their tap.
- Hold after the tree in r09 reads -6.7 ps slow and -1.4 ps fast: the repair reached its 10 ps margin, and the
  legalization of 7,903 hold buffers (cells moved up to 67 um) took it back.
- Gate-level bench: from the all-ones start the bench judged the outputs at a falling clock edge at time zero,
  before reset could act, and failed every run. The bench now skips that edge; rerun on the tree's netlist of r07,
  every run passes from all ones, and the latency run from three random starts. No sign-off gatesim on a final
  netlist yet.
- RTL assertions (in the design, not the bench) are guarded by the internal reset, whose registers start unknown:
  from an all-ones or random start an RTL simulation fails such an assertion at the first clock edge (miss queue
  entry written twice, response reservations out of range, class queue overflow). The sign-off's RTL bench starts
  from zeros, and its gate-level runs have no assertions, so no sign-off check sees this. It is not changed, as the
  RTL is frozen.
- Global routing runs without the flow's repair rounds, whose hold repair took over an hour here.
- Size: about 95,000 cells against the planned 50,000. The outline follows the measured area.
- The global placer reports a divergence with the south band held and falls back to its best snapshot (overflow
  0.160 against 0.10); the placement passes its checks.
- The scan flush takes about 18 minutes in Icarus on this netlist.
- One mutant survives (rank_unit.sv:235, a holding register's bit inverted while its write enable is low), which
  the sign-off's proof did not decide within its time. By reading of rank_unit.sv it changes no output: the
  pending write's set and row (write_set_q, write_row_q) are read only while write_q is high, which is only in the
  cycle after a load, and the last write's copies take them in that same cycle; a change made while the enable is
  low is therefore always overwritten before it is read. No test can catch it; this is reasoning, not a proof.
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
| `make layout` | the clock tree, global and detailed routing, fill, final database and GDS after placement |
| `make layout-picture` | the routed layout with its wires, into build/flow/layout.png |
| `make eco` | setup and hold repair on the routed database with extracted parasitics, and the changed nets routed again (not yet run) |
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
