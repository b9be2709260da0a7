# Nitra-LLC slice

`llc_slice` is one 128 KB, 16-way slice of the shared last-level cache of a 64-core server processor, with
partitioned replacement: utility monitors count each partition's hits by recency position, a greedy allocator turns
the counts into way quotas at every epoch, and a miss is inserted at its partition's quota position. It is built flat
in ASAP7 for 850 MHz (1.176 ns) with 22 SRAM macros at `PARTITIONS` = 4, taking one lookup per cycle and returning a
line every two cycles.

![layout](runs/r19_route_second.png)

The picture is the second pass after the second stage of detailed routing (run r19, on r17's global routes: the
stock router's iterations 0 and 1, then the router resumed for seven steps, 130 violations left): the tag row at
the top, in which every tag macro faces a logic region of its own, the row of sixteen data macros in facing
pairs with the clock gap at its centre, and the south band with the response and miss queues. The first pass's
layout, routed with one iteration of the detailed router (run r12, commit ab103b6), is in runs/r12_layout.png.

## Second pass, judged before detailed routing

Runs r15 to r17 planned the tag row, the power grid and the clock tree again and judged them at placement, at the
tree and at global route (run records r15, r16 and r17). The gates that the closure plan sets before detailed routing,
for the earlier tree (r16, flow of c50737d), the committed tree (r16 T6, flow of 4847671) and the committed tree with
the low layers reserved at global route (r17, run record r17):

| Gate | Bar | Earlier tree (r16) | Committed tree (r16 T6) | Committed tree, M2 and M3 reserved (r17, flow of 4c1ad2d) |
|---|---|---|---|---|
| Global-route overflow | none, a few extra iterations | none after 4 extra congestion iterations, 1.89 m of wire (r13: 21) | none after 8 | none after 6; M2 demand halved |
| Setup at SS on the global routes | no worse than -30 ps | -34.9 ps (TNS -0.37 ns) after the last design repair; +0.1 ps before it | +0.1 ps, the stage now repairing again after that repair | -0.2 ps (TNS -0.2 ps) |
| Hold at SS and FF after the stage's repair | at least 0 | -0.2 and -21.8 ps; +31.2 and +3.6 ps after the hold repair (55 min, 2,419 buffers), which the last design repair undid in part | +24.6 and +10.0 ps (hold repair 32 min, 1,416 buffers) | +23.6 and +10.0 ps (hold repair 40 min on 8 threads, about 2,000 buffers) |
| Insertion and skew at SS (`make check-clock` on the global routes) | at most 320 ps and 70 ps | 400.0 to 579.9 ps, skew 180.0 ps (FF 282.0 to 445.3, 163.4) | 355.5 to 480.4 ps, skew 124.9 ps (FF 253.1 to 370.5, 117.4); nine flops of ten within 65 ps | 355.9 to 481.3 ps, skew 125.3 ps (FF 253.9 to 372.3, 118.4) |
| Port-register skew | at most 50 ps | 75.8 ps about the mean | 45.9 ps | 45.0 ps |
| Static drop, the project's analysis at the 27 bump sites | 3% (21.0 mV) at sign-off | 22.1 mV worst on VDD, 24.6 mV on VSS on r16's placement, the first with the new tag row and grid (r15 on r13's placement: 24.5 and 25.9 mV; r13's own grid 58.1 and 49.6 mV, which the sign-off read at 43.5 and 38.9 mV), so about 16.6 and 18.5 mV at sign-off by that ratio | the same placement | the same placement |

The committed tree meets the setup, hold and port-register gates on the global routes and misses insertion by
160 ps and skew by 55 ps: its upper stages reach the half buffers at about 220 ps, where the budget allows 170.
Detailed routing was started on r16's global routes (earlier tree) and on r17's (committed tree) to learn the
router's behaviour and time on the new floorplan; neither could end within the working time. Since r18 the flow
routes in stages meant to fit a working session each: the stock router's first two iterations (`make
route-first`), then the router resumed on their routes in the windows that hold violations. The
first stage has run on r17's global routes (run record r18). The resumed router did not end within a session
either, so since r19 it is more stages: `make route-second` (steps 1 to 7), `make route-third`, which repairs
timing on the second stage's routes (`make eco`'s repair, which now works on routed databases) and runs step 8 on
the repaired database, and `make route` (steps 9 to 40, then fill). On r17's routes the second stage took about 4
hours on 14 threads and left 130 violations, 109 of them on clock nets; the flow's extraction of those routes reads
setup -188.2 ps at SS and hold -74.4 ps at SS and -93.0 ps at FF, which the repair took to +0.2, +23.4 and +10.0 ps
on its estimate of the changed nets (run record r19). In r20 the repair's routing ran the check step (7,610
violations, 58 min) and step 8 (2,658, 111 min), after which the router's connectivity check found four nets of
the upper clock tree, all under its double width and spacing rule, cut from their pins, and stopped the session
(DRT-0206) with nothing written, 3 h 13 min into the stage; a stage now keeps its routes when that happens and
removes the wires of the rule's nets for the next stage to route again (flow/route_guard.tcl), the last stage
starts the router again where that happens (flow/route_last.tcl), and since all 21 rectangle-only violations
left by the second stage were on those nets' double-width wires below M6, the third stage holds their rule to
double width on M6 and above, as the clock budget counts it (flow/clock_rule.tcl); each tried on gcd, and the
third stage with the narrowed rule run on this design to the end of its check step (7,581 violations in 60
min, the rectangle-only ones moved from M3 and M4 to 5 on M6), where the session's time ended it (run record
r20). The build folder of r17 to r20 was not on the machine that followed, so r21 rebuilt the layout from the
committed files to global routing, and the rule is now narrowed ahead of the global router, since narrowed at the
tree it misled the tree stage's estimate (r21b's tree stage repeats T6's figures exactly). On r21b's global
routes the narrowed rule costs the tree about 80 ps of insertion and 20 ps of skew against r17 (413.7 to 560.6
ps, skew 146.8 ps at SS), because the global router puts most of the upper tree on M4 and M5, and hold at FF
ends at -10.7 ps (run record r21). No database of the second pass is clean, and the sign-off has not judged one.

## Targets and results of the last sign-off run

| Target | Limit | Measured | Run, commit |
|---|---|---|---|---|
| Sign-off verdict (`make signoff`) | SIGNOFF PASS | SIGNOFF OPEN: 21 checks pass; open routing, ir, drc, lvs, slack, clocks, electrical, all pending; not applicable frozen, antenna, rebuilt, levels, faults, record | r14, 6be26ac (r13's layout of f73d696) |
| Sustained hits (bench `test=workload`) | at least 497 lines per 1000 cycles | 500.0 | `make function`, 3058ec8 |
| Hit latency, idle pipeline (bench `test=latency`) | at most 7 cycles | 5 | `make function`, 3058ec8 |
| Bench, coverage, mutants (`signoff run --only lock,design,bench,coverage,mutants`) | every run passes; 90% of lines and branches; mutant bars | all PASS: 11 runs; 100% of lines, 99.0% of branches; 29 of 30 mutants caught, control group 20 of 20 | `make function` rehearsal, 3058ec8 |
| Clock period at SS after placement | worst slack no worse than -59 ps at this stage, 0 at sign-off | -55.9 ps, TNS -0.28 ns after buffering, with the south band held (r09: -56.0 ps; r08 without the band: -239.6 ps, -7.86 ns) | r13's placed database, f73d696 (run record r14) |
| Clock period at SS after the tree | 0 at sign-off | -8.5 ps, TNS -0.02 ns (placement estimate; r10 without the band: -8.6 ps, -0.07 ns) | r09 |
| Hold at SS and FF after the tree | 0 at sign-off | -6.7 ps, -1.4 ps (placement estimate, after legalizing the hold buffers; r10: -1.3 ps, +4.3 ps) | r09 |
| Clock period and hold at global route | 0 at sign-off | setup -261.9 ps at SS (TNS -47.3 ns), hold -34.8 ps at SS and -64.7 ps at FF, with the global router's estimate | r10 |
| Clock period and hold at global route, after its repair | 0 at sign-off | setup -364.7 ps at SS (TNS -20.3 ns), -29.6 ps at FF; hold -138.9 ps at SS, -130.0 ps at FF (global router's estimate; before the repair -314.0 ps and TNS -90.8 ns) | r12, ab103b6; r14 (6be26ac, r13's layout) the same |
| Clock period and hold, routed, `func` (sign-off `slack`) | 0 at every corner | setup -468.9 ps at SS (808 endpoints, TNS -40.65 ns), -163.0 ps at TT, -12.4 ps at FF; hold -126.7 ps at SS (697 endpoints), -121.6 ps at TT, -132.7 ps at FF (1,569 endpoints) | r12, ab103b6; r14 (6be26ac, r13's layout) the same |
| Clock period and hold, routed, `shift` (sign-off `slack`) | 0 at every corner | setup met; hold -126.7 ps at SS, -121.6 ps at TT, -132.7 ps at FF, the same inbound port registers as in `func` | r12, ab103b6; r14 (6be26ac, r13's layout) the same |
| Cell count | about 50,000 planned | 95,508 at `PARTITIONS` = 4 | r08 to r10, 3058ec8 |
| Insertion delay | at most 350 ps | 751.7 ps at SS, 529.3 ps at FF, both modes, routed with extracted wires; latest leaf the inbound port registers' (r11: 628.9 ps at SS) | r12, ab103b6; r14 the same, `make check-clock` |
| Skew | at most 80 ps | 205.0 ps at SS, 183.0 ps at FF: flops 546.7 to 751.7 ps, macro clock pins 572.8 to 684.5 ps at SS (r11: 346.8 ps, with four data macros early) | r12, ab103b6; r14 the same, `make check-clock` |
| Hold buffers | under 10% of cell area | 4.19% (10,000 buffers) on r21b's global-route database, counting the resizer's and flow/eco.tcl's hold buffers; no final database of the second pass exists. The first pass's final database read 3.31% (7,905), with no flow/eco.tcl buffers in its flow; it is not on this machine and was not counted again | r21b (flow of 933db7a), `make check-cells` of 99a9d3e; r12, ab103b6 |
| SLVT share of cells | at most 32% | 6.64% on the final database (r11: 6.47%) | r12, ab103b6; r14 the same, `make check-cells` |
| Starting utilization | 54% | 54.45% on the placed database, die 463.97 x 314.28 um | r09 |
| Global-route overflow | none | none, 2.17 m of wire, after 21 extra congestion iterations | r12 |
| Scan flush, four-state reset simulation | every chain shifts; no control output unknown after reset | PASS, 16 chains; PASS | r12 and r14 final netlists, `make scan-flush`, `make xprop` |
| Detailed routing | no violation | 61,754 after the router's one iteration (86.7 min on 15 threads), the flow's limit; most on M2 in the compare, tag and south bands (r11: 53,630) | r12 |
| Static IR drop (sign-off `ir`, 27 bump sites) | at most 3% per rail | VDD 6.22% (at the rank register file), VSS 5.56% (the flow's own analysis with its default sources: 12.10% on VDD) | r12, ab103b6; r14 (6be26ac, r13's layout) the same |
| Gate-level simulation (sign-off `gatesim`) | every run passes on the synthesized and the final netlist, from three random starts and all ones | every run passes (22 items) | r12, ab103b6; r14 (6be26ac, r13's layout) the same |
| Power (sign-off `power`) | within the limits | its items pass | r12, ab103b6; r14 (6be26ac, r13's layout) the same |
| Antennas | clean | the flow's check after routing: 0 nets; the sign-off's `antenna` is N/A (the kit has no antenna rules) | r11 |
| Sign-off timing checks, `func` and `shift` | 0 at every corner; slew, capacitance, fanout, clock slew and port skew within limits | slack OPEN (above); electrical OPEN: 859 slew misses at SS, scan_out[15] without a buffer; clocks OPEN: port register skew 141.2 ps at SS (limit 58.8 ps), clock pin slew 376.9 ps at TT (limit 60 ps), both on the inbound port registers' leaf; corners, parasitics, sdc, constrained, exceptions PASS | r12, ab103b6; r14 (6be26ac, r13's layout) the same |
| Sign-off layout checks | pass | placement, grid, macros PASS; antenna N/A (the kit has no antenna rules); routing OPEN, 4 of 47 items: no open, 8,136 shorts, 42,439 markers of the router's checker, 108 minutes alone | r12, ab103b6; r14 (6be26ac, r13's layout): 97 minutes in the whole run |
| LVS | clean | OPEN: 3,106 shorts, VDD to VSS among them; 6 of 7 items pass | r12, ab103b6; r14 (6be26ac, r13's layout) the same |
| DRC | clean | OPEN: 22 of 25 judged rules fail (M4 bends 715, M4 spacing 610 and 702, M5 spacing 118, M6 bends 47 the most); 152,678 markers in the 21 rules that stock blocks break too are not judged | r12, ab103b6; r14 (6be26ac, r13's layout) the same |

The design is not signed off. Run r12 took a clean checkout through `make signoff`: the layout to a dirty GDS
(61,754 router violations after the router's one iteration), then the sign-off command, in which every check but
routing ended. Run r13 rebuilt the same layout figure for figure from a clean checkout of f73d696, and run r14 made
the whole sign-off run on it from a clean checkout of 6be26ac, whose stamped flow inputs are r13's, so that make
went straight to the sign-off (1 h 43 min). Its verdict is SIGNOFF OPEN: 21 checks pass, and routing, ir, drc,
lvs, slack, clocks and electrical are open, each on the pending list with its figure and cause (run record r14);
runs/signoff.csv holds its figures, as the sign-off command wrote them (`make signoff` runs it with `--record`). The layout alone takes about 5 h 45 min on this machine (r13).

The RTL is frozen at commit 3058ec8 (specification, section "RTL freeze").

## Open items

Second pass (r15 to r18, commits 164bfa1 and later):

- Clock tree: the committed tree (T6, run record r16) reads 355.5 to 480.4 ps with 124.9 ps of skew at SS on the
  global routes, against 350 and 80 ps. Its upper stages (root, repeater, branch, hub, half buffer, all BUFx24
  SLVT) take 38 to 55 ps each on the M6 estimate against the budget's 20 to 35 (43 to 61 ps on the global routes),
  so the half buffers' outputs stand at about 220 ps (251 ps on the global routes for the latest register, whose
  group buffer drives 31 loads and 121.5 fF with no bound on its span). Nine flops
  of ten arrive within 65 ps; the skew is set by a few groups at either end (three MSHR partition registers at 473
  to 480 ps, the response queue's push registers at 355 to 361 ps). The tree stage's placement estimate reads the
  clock wires with the platform's figures (51 ohm per um) and overstates the global routes; an M6 estimate
  understates them. No tree has been detail-routed with its extraction read by the sign-off. With the upper
  tree's rule narrowed below M6 (since r20, ahead of the global router since r21b), the same tree reads 413.7 to
  560.6 ps with 146.8 ps of skew on the global routes: the global router puts most of its 11 nets on M4 and M5
  (guides 1,113 um on M4, 820 um on M5, 164 um on M6), where the rule now gives single width. Holding those nets
  on M6 and M7 is not tried (run record r21).
- T6 has 579 clock gates, all SLVT (558 ICGx5 and 21 ICGx8DC, a cell new to the project), against 181; the SLVT
  share and the gate enables' timing (+1.75 ps on the write-data gate copies at the tree stage) are not yet checked
  on a routed layout.
- Detailed routing on the new floorplan is the blocker of the six-hour `make signoff`. r17 (committed tree T6,
  global routes with M2 and M3 reserved, 14 threads; run record r17): pin access 9.5 min, iteration 0 86.2 min,
  18.5 CPU hours, 41,164 violations (17,922 on M2; r16 on the earlier tree with the flat setting, 8 threads: 2 h
  3.5 min, 50,162 and 29,225), peak 35.1 GB. In windows cut out of the same database, the router's second
  iteration reroutes everything again and costs more than the first, and in dense logic the next ones still cost
  about as much; padding cells did not lower the violations, the grid's power vias account for about 6% of the
  time, and spreading a window's cells 1.25 or 1.5 times apart left the first iteration's cost as it was (r18);
  by those windows' ratios the whole router would take about 6 hours on 14 threads, set by the amount of dense
  logic (about 20 CPU hours an iteration), not by a flow setting. The router keeps nothing between runs, and a
  session's end stops every run, so r18 splits it into two stages of the flow: the stock router's iterations 0
  and 1 (`make route-first`), then the router resumed on their routes with OpenROAD's step interface, a check
  step that keeps the routes and finds the violations and then steps that route again only the windows that
  hold them (flow/route_resume.tcl; since r19 `make route-second`, `make route-third` and `make route`). On a window of r17 the resumed router ended clean at about
  1.2 times the cost of the stock router's own later iterations (run record r18). The first stage ran on r17's global routes
  (14 threads): iteration 0 84.2 min (41,164 violations, as r17), iteration 1 118.9 min, 5,562 violations (M2 2,396, M3 1,389, M4 1,033; end-of-line keep-outs 2,029, metal spacing 1,238, shorts 384), 43.6 CPU hours, peak 37.6 GB, 3 h 34 min in all. The resumed router ran on the whole design in r19 (14 threads): its check step
  found 7,550 violations in 49 min, its first step took 102 min (22.1 CPU hours, more than iteration 0) to
  1,296, and steps 2 to 7 took 21 to 9 min each to 601, 364, 257, 205, 151 and 130, a quarter fewer a step, so
  it could not end within the session; it was ended after step 7 (run record r19 says how) and is now more
  stages (`make route-second`, `make route-third`, `make route`). Of the 130 violations left, 109 involve clock
  nets (the upper tree's, with the double width and spacing rule, and the inbound port entries' gate outputs)
  and 70 the supply nets. The repair's routing on them (r20, 14 threads) took 58 min for its check step (7,610
  violations, mostly where repair cells were legalized under routed wires and where the 5,090 changed nets were
  routed into the full layout) and 111 min for step 8 (2,658 left, against 1,296 after the second stage's step
  1), peak 39.3 GB; the router's connectivity check then found four upper-tree nets (clock_root_out,
  clock_hub_north_out, clock_north_east_out, clock_north_west_1_out) with pieces cut off from their pins and
  stopped the session (DRT-0206), so nothing of the 3 h 13 min was written. Why the router cut them is not known;
  the second stage's seven steps had routed the same nets again without it. No clean routed database of the
  second pass exists, and the sign-off has not judged routing, drc, lvs, ir, slack, clocks or electrical on
  one; the first two routing stages alone took 3 h 34 min and 4 h 3 min on 14 threads, the third about 3 h 15
  min to the end of step 8, and the last is not yet measured.
  Reserving M2 at 0.9 at global route ended a window's router one iteration sooner and 15% faster (r17); through
  the global-route stage it read -65.6 ps of setup before repair (r17's setting: -90.3) but gave the hold repair
  2,973 endpoints (r17: 1,737) and -11.7 ns in total at its 10 ps margin, and that repair had not ended after
  its first round (2,374 buffers; FF hold -32.5 ps after it, r17 +10.0) and the start of its second (948 endpoints, r17 16), where it was stopped (r18); that setting is not in the flow.
- The routed-database repair (`make eco`, and the first half of the last routing stage) now repairs setup as well
  as hold (run record r19). Two causes stopped it, both shown on the kit's small example (gcd): OpenROAD's
  extractor leaves the wires such that a detailed router in the same session finds pins that they do not reach
  (checkConnectivity, then Signal 11), so the extraction runs in sessions of its own; and with detailed wires on
  its nets the incremental global router builds its routes from them, so that the resizer's first move stopped
  at RSZ-0074 (on r13, and on gcd), so the signal wires are detached while the resizer works and attached again
  where nothing changed. Its router is the resumed one, not the stock router. On gcd the whole stage routed clean;
  on the second stage's routes of this design the repair ran (247 cells resized, 782 hold buffers, 5,090 nets to
  route again), and its routing stopped after step 8 on four broken upper-tree nets (r20, above). A stage now
  survives that: flow/route_guard.tcl catches the router's connectivity error, ends the stepping so that the
  routes are written, and removes the wires of every net under a non-default rule, which the next stage's check
  step routes again whole. On gcd, with two nets put under a double width and spacing rule and the error raised
  by a stand-in after the check step, the four nets under a rule (the two and the tree's root nets) lost their
  wires and the next resumed run routed them to 0 violations in three steps (run record r20); it has not yet met
  the real error on this design. The last stage (flow/route_last.tcl) starts the router again in its session
  where a step breaks nets; on gcd the restart ran and left 10 violations on nets of double width on every
  layer, the kind that the third stage's narrowed rule (flow/clock_rule.tcl) is meant to avoid: on gcd, six
  nets of double width on every layer left 24 violations after step 1 and 0 after step 4, and with double width
  from M6 alone 2 and 0 after step 3 (run record r20). Without the incremental router the resizer's first pin swap or
  size-up still crashes OpenROAD (grt::GlobalRouter::addDirtyNet, r16), which the stage avoids by starting it
  first.
- Hold at global route is met on T6 (+24.6 and +10.0 ps; r17 +23.6 and +10.0) and took 32 minutes (r17: 40 on 8
  threads); the repair spends most of it on a few endpoints whose total does not move while it adds a buffer an
  iteration.
- The whole `make signoff` from an empty build folder has not been run on the second pass. Stage times measured:
  global placement 21 minutes (6 threads), tree 10 to 14, global-route stage 91 minutes with its repairs on 8
  threads (r16: pin access 9, router 4, hold repair 55), 82 on 3 threads for T6 (pin access 28, hold repair 32),
  74 on 8 threads for r17 (pin access 11, router 5, hold repair 40); detailed routing in run records r16 to r19. With the sign-off's 1 h 43 min (r14) the layout must come down to about 4
  hours to end within 6.
- Tag row: the two banks of a way half share one row multiplexer and half of the write row register, so 512 wires
  of each half cross the macro between their regions on M6 and M7 (review row P1); the global route had no
  overflow there.

First pass (r12 to r14):

- Routing: one iteration of the detailed router takes 77 to 141 minutes (15 and 8 threads) and leaves 53,630
  (r11) to 61,754 (r12) violations; its next iterations reroute every window again and were slower still (r11's second reached a tenth
  in 8.7 min against 3.6), so up to r14 the flow stopped the router after one and the routed database is dirty. The
  flow now runs the router to its end (flow/route.mk); no layout has been routed so since.
  The markers lie in the logic bands, most in the compare band (13,012 of 43,031 listed in 25 um of height), though
  no band's cell density is over 41%; the cell count (112,617 standard cells) and the logic's pin density set the
  router's work, and the power grid's M2-to-M5 via stacks every 5.4 um take M3 and M4 tracks there (share not
  measured). Less global-route capacity on M2 and M3 (0.60 and 0.45) was tried in r09 and dropped for its timing
  (run records r09, r10, r11); on r12's tree, 0.5 and 0.4 overflowed six times as many tiles as the platform's
  0.25 and did not converge in 30 iterations, and keeping clock nets on M5 to M7 as well fifteen times (r13b,
  r13c). The global router's overflow lies in one patch at the centre of the north half, short of horizontal
  tracks between and above the tag macros, where the rows are 17 to 43% full. The sign-off's own checker finds
  42,439 markers and 8,136 shorts on that database, no open (r13).
- Routed timing (r12, sign-off): setup -468.9 ps at SS, all on the way choice behind the tag compare
  (u_tags.l2_candidate). Its path reads +20.2 ps on the placement estimate and -364.7 ps on the global routes, so
  the compare band's routes cost about 385 ps over the estimate that placement and the tree repair against; the
  repair after global routing cut the total negative slack from -90.8 to -20.3 ns but did not move these
  endpoints (run record r12); 135 ps of its miss at global route is skew between the launching and capturing
  leaves (r13a). Hold misses by up to 132.7 ps on the inbound port registers, in both modes: one second-level
  buffer of the tree drives 12 port registers spread over 122 by 82 um (129 ps of wire delay, 387 ps of slew at
  SS), since the tree builder clusters small nets by load alone. Splitting every leaf over 60 um into 30 um
  squares was tried (r13d) and read worse at global route, for reasons not yet found; it is not in the flow. flow/eco.tcl (`make eco`), the repair on extracted
  parasitics, did not run on r13's routed database: the resizer's first change either crashed the global router's
  database callback or stopped at RSZ-0074 (run record r14); the second pass's open items give its present state. Up to r14 hold was repaired nowhere after the tree; the
  global-route stage now repairs it too (second pass, above).
- Sign-off on r12 and r14: 859 pins over the slew limit at SS (r11: 2,611 and 20 over capacitance; the design
  repairs after the tree and after global routing took the clock gate copies' enables out), and scan_out[15]
  meets logic with no buffer, since the stitching ends each chain on the last flop's functional net (since
  r14's sign-off the stitching gives each scan_out a buffer of its own; no layout has been built with it yet); LVS finds 3,106 shorts, VDD to VSS among them, most likely those that the router's single
  iteration left (5,992 on M2); static drop with the bump sites is 6.22% on VDD and 5.56% on VSS against 3%. The
  drc deck's markers on via layers under wide straps (AUX.2) and on M4 end-of-line spacing, which made most of
  r11's, are among those that the sign-off counts as stock.
- Clock: insertion delay is over the 350 ps limit at both corners with the planned trunk (flops at 598 to 710 ps
  slow in r09; routed in r12, 546.7 to 751.7 ps, the macro clock pins among them). Skew: in r10 four data macros hung on a tap buffer arrived up to 376 ps before the latest flop,
  because the balancing took each tap's group by its mean; in r09's tree the macro pins arrived with the
  registers (612 to 696 ps slow, skew 111.8 ps). Balancing each macro clock pin as a group of its own was tried on
  r09's placement and dropped: the post-tree repair then started from 1,379 failing endpoints (worst -188.9 ps)
  against 275 without it, mostly the line register behind the data macros' decoders and the class queues' clock
  gate enables; the cause was not found. In r10 the registers alone spread 127.6 ps. The trunk's M7 layer cannot be
  set for one net in this OpenROAD, only its double width and spacing rule. Routed (r11, r10's tree), the flops
  arrive at 504.9 to 628.9 ps at SS and the early macro pins from 282.1 ps (skew 346.8 ps); six tap buffers drive
  nothing, since no register chose their tap. On r12's routed database the tap buffers are reached at 245 to 336
  ps at SS, before any local tree: the compare spine's feeds run single width on M4 and M5 (77 ps of wire, 234 and
  253 ps of slew), and the tree is balanced to its latest group's mean with about 2,000 delay buffers, so that
  every group arrives near the latest (run record r13).
- Hold after the tree in r09 reads -6.7 ps slow and -1.4 ps fast: the repair reached its 10 ps margin, and the
  legalization of 7,903 hold buffers (cells moved up to 67 um) took it back.
- RTL assertions (in the design, not the bench) open only once their module has been in reset. The flag that
  holds them back exists in simulation alone, because the flops of the reset distribution start unknown and can
  leave the internal reset released for the first edges of a run. `make random-start` runs five bench tests from
  an all-ones start and from four random starts with these assertions on, in CI, and is clean; `make
  random-start-cases` shows it failing with the old guard. The sign-off's own RTL bench still starts from zeros.
- Global routing runs without the flow's repair rounds, whose hold repair took over an hour here; its own
  repair (flow/after_global_route.tcl) took 62 minutes in r12 for slew and setup, and the router needed 21 extra
  congestion iterations (r10: 10), so that the stage took 109 minutes. Since r15 it repairs hold as well, and
  slew again at the end.
- The flow's own drop analysis in the final report read 12.10% on VDD in r12 against 4.12% in r11, with the same
  grid. Its VDD and VSS pins are the M9 straps, so it feeds every strap along its length and sees none of the
  spreading from the bumps; its peak, on a wire buffer beside the first tag macro, reads below the median in the
  sign-off's analysis. With the bump sites as feeds the drop is spread over the whole die (sign-off: VDD nodes 15.6
  to 43.5 mV down, median 29.4 mV), and widening the M8 and M9 straps from 1.6 to 4.0 um on the final database
  halved the average in an analysis of the project's own (run record r14). The grid now gives each rail two 2.0 um
  straps on M8 and M9 every 21.6 um (the kit's widest is 2.0 um); no layout has been built with it yet.
- Size: about 95,000 cells against the planned 50,000. The outline follows the measured area.
- The global placer reports a divergence with the south band held and falls back to its best snapshot (overflow
  0.160 against 0.10); the placement passes its checks.
- The scan flush takes about 15 to 18 minutes in Icarus on this netlist.
- One mutant survives (rank_unit.sv:235, a holding register's bit inverted while its write enable is low), which
  the sign-off's proof did not decide within its time. By reading of rank_unit.sv it changes no output: the
  pending write's set and row (write_set_q, write_row_q) are read only while write_q is high, which is only in the
  cycle after a load, and the last write's copies take them in that same cycle; a change made while the enable is
  low is therefore always overwritten before it is read. No test can catch it; this is reasoning, not a proof.
- The pipeline model follows the RTL cycle by cycle, but in one set of three ways with four operations per run, from
  a set that already holds two lines, with receivers that never hold a credit and without a liveness property;
  longer runs outside `make model` (five operations, receivers holding credits, faults in any cycle, liveness)
  found no error. The message model returns outbound credits at once. doc/models.rst lists what each leaves out.
  One set means that different-set behaviour is not model-checked, among it the repeated cancel of the interface
  chapter's Errors section: an operation is cancelled again only when a fill corrects another set between its
  cancel and its reissue, which by reading of the RTL is bounded by the fills outstanding, so no livelock.
- The testbench's model leaves two cases of the interface's Errors section unchecked (the testbench chapter's
  "What is not checked"): after a partial writeback into a line whose uncorrectable word it enables no byte of,
  the model expects `STATUS` bit 1 unchanged where the slice sets it, and it would leave such a beat's words
  without an enabled byte unpoisoned. No run sends either writeback. The bench also returns fills only in request
  order and checks the first credit after reset only against the 128-cycle clearing.

## Building and testing

The test command is `make ci`, which `.ci/run` calls. It runs `signoff run signoff/llc_slice.toml --only
lock,design,bench,coverage,mutants` beside the flow through global placement and its checks: the flow check (no
unconstrained endpoint, no constraint that matches nothing, legal macros, every supply pin connected), the floorplan
check and `signoff run --early` on the placed database, and then the cell-share check's bad inputs on that
database. It takes about 45 minutes on 15 cores.

| target | what it does |
|---|---|---|
| `make place` | synthesis, floorplan, power grid, taps, scan flop swap and global placement, into `build/flow/` |
| `make check-place` | the flow and floorplan checks and the early sign-off run on the placed database |
| `make check-place-cases` | each bad input in `tests/cases/` must make its check fail |
| `make function` | the sign-off command's function group: lock, design, bench, coverage, mutants |
| `make bench`, `make bench-partitions`, `make bench-cases` | the testbench's runs with Verilator, the extra builds at other partition counts, and the deliberate RTL faults the bench must catch |
| `make model`, `make model-bad` | the Murphi models of the protocol and the pipeline, each within five minutes on three threads and 8 GB, and the broken copies in tests/cases that must fail (needs the Debian package rumur; outside CI) |
| `make layout` | the clock tree, global and detailed routing, fill, final database and GDS after placement |
| `make route-first` | the detailed router's iterations 0 and 1 on the global routes, kept as 5_2_route_first.odb (on r17's global routes 3 h 34 min on 14 threads) |
| `make route-second` | the detailed router resumed on those routes, a check step and steps 1 to 7, kept as 5_2_route_second.odb (on r17's routes about 4 hours on 14 threads, 130 violations left) |
| `make route-third` | timing repaired on the second stage's routes with their extraction (flow/eco_extract.tcl, flow/eco.tcl), then the router resumed on the repaired database for its check step and step 8, kept as 5_2_route_third.odb; on a database whose global routes had the upper clock tree's rule at double width below M6, the rule is first held to double width on M6 and above and its nets routed again (flow/clock_rule.tcl; the global-route stage narrows it since r21b); a step that breaks nets ends the stage with the wires of the nets under a non-default rule removed (flow/route_guard.tcl). On r17's routes about 3 h 15 min on 14 threads to the end of step 8 (r20, which stopped there with DRT-0206 before the guard) |
| `make route` | the router resumed on the third stage's routes, steps 9 to 40, started again in the same session where a step breaks nets (flow/route_last.tcl, at most twice), then the fill cells (not yet run) |
| `make layout-picture` | the routed layout with its wires, into build/flow/layout.png |
| `make eco` | a further round of setup and hold repair on the routed database with extracted parasitics, the changed nets routed again by the resumed router (extraction in sessions of its own before and after; clean on the kit's gcd, run record r19) |
| `make signoff` | the layout from a clean checkout, `signoff run signoff/llc_slice.toml` in both modes, and the project's own checks: scan flush, four-state reset simulation, clock budget, cell shares |
| `make scan-flush`, `make xprop`, `make sim-cases` | the scan shift simulation through all 16 chains and the four-state reset simulation, in Icarus on the final netlist, and their bad inputs |
| `make check-clock`, `make check-cells`, `make checks-cases` | insertion delay and skew over every flop, latch and macro clock pin at both corners in both modes; hold-buffer and SLVT shares; their bad inputs (`make check-clock-cases` needs the final database's SPEF, `make check-cells-cases` runs on any database named by `FINAL_ODB`) |
| `make power-sources`, `make check-power-sources` | the bump sites for the static drop analysis, written into signoff/power_sources.toml; the check (part of `make check-place`) fails when the committed file is not the floorplan's |
| `make random-start`, `make random-start-cases` | five bench tests from an all-ones start and four random starts with the design's assertions on (in CI); the old assertion guard must fail them |
| `make handoff`, `make check-handoff`, `make check-handoff-cases` | the tile integrator's views from the final database into build/handoff (also run by `make signoff`), the check of the Liberty models against the flat netlist, and its bad input |
| `make clock-pins RUN_NAME=<run>`, `make clock-pins-cases` | every macro clock pin's insertion against the flops that launch into and capture from it, at SS and FF in mode `func`, from the sign-off's SPEF, written into the generated section of doc/integration.rst; its bad inputs |

Hand-off views, written by `make handoff` into build/handoff (`HANDOFF_FROM` names another results folder):

| File | View |
|---|---|---|
| llc_slice.gds | layout, with the kit's macros as the flow draws them |
| llc_slice.lef | abstract: signal pins on M5 at the north and south edges, VDD and VSS on the M8 and M9 straps, obstructions over M1 to M7 |
| llc_slice_SS.lib, llc_slice_FF.lib | timing model of mode `func`, without derates or clock uncertainty, each corner written in a session of its own |
| llc_slice.v, llc_slice_final.v | netlist without fill, decap and tap cells, and with every instance |
| llc_slice_SS.spef, llc_slice_TT.spef, llc_slice_FF.spef | parasitics with the sign-off's extraction rules, one rule set for all three corners |
| llc_slice_func.sdc, llc_slice_shift.sdc | constraints of each mode as signed off |

`make check-handoff` reads the abstract and both models back, times a one-instance wrapper against each model and
compares every port's setup, hold and clock-to-output with the flat netlist and its SPEF, within 5% or 5 ps. On r13's
layout it fails at `scan_in[3]`, `scan_in[5]` (setup and hold, 7 to 18 ps) and, at FF, `in_data[130]` (setup,
+13.5 ps): those inputs reach input buffers placed far from their pins, and the model gives the tile's driver that
wire as one lumped capacitance. The model has no earliest clock-to-output table, so hold at the receiver reads up to
329 ps optimistic (`miss_valid`, SS), and `rst_n` comes out as a setup arc that counts the clock latency.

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
