r19: the resumed router on the whole design, and a repair that works on routed databases
=========================================================================================

Run record r18 split detailed routing into the stock router's iterations 0 and 1 (``make route-first``, 3 h 34 min
on 14 threads, 5,562 violations left on r17's global routes) and a second stage that resumes the router on those
routes. r19 ran that second stage on the whole design for the first time, cut the resumed router into two stages
of the flow since it does not end within a session, and made the routed-database repair (``make eco``) work, so
that the layout's last routing stage now repairs timing on nearly final routes before it routes the changes.

All runs on the working checkout's build folder, whose stamped flow inputs are r17's but for detailed routing
(flow of 5af7c03 for the second stage's run, later commits of this record for the rest), OpenROAD of the kit's flow
scripts.

The resumed router on r17's first-stage routes
----------------------------------------------

``make route FLOW_THREADS=14`` of commit 5af7c03 (flow/route_resume.tcl: pin access, a check step in ripup mode 3
with windows of 28 cells, then steps in ripup mode 0 with windows of 7 cells, up to 40), started at 15:53 on
``5_2_route_first.odb``:

.. code-block:: text

   pin access and set-up              about 11 min (pin access 9.0 min)
   check step (mode 3, 28 cells)      7,550 violations   2,936 s    9.3 CPU h
   step 1 (offset  0, costs x1)       1,296              6,099 s   22.1 CPU h
   step 2 (offset -1)                   601              1,267 s    3.7 CPU h
   step 3 (offset -2)                   364              1,088 s    2.7 CPU h
   step 4 (offset -3)                   257                650 s    1.5 CPU h
   step 5 (offset -4)                   205                552 s    1.0 CPU h
   step 6 (offset -5)                   151                651 s    1.1 CPU h
   step 7 (offset -6)                   130                670 s
   database written at 19:56, peak 36.4 GB

The check step finds more violations than the first stage's own count (7,550 against 5,562), as on window n40
(254 against 206): its windows are larger. Step 1 costs more than the stock iteration 0 (22.1 against 17.9 CPU
hours), since after the check nearly every window holds a violation. From step 3 the count falls by a quarter a
step at about ten minutes a step, so the 40 steps of the stage would not have ended within the session.

The stage was therefore ended after step 7: the step bound of the running script (a local variable of
``resume_detailed_route``) was set from 40 to 7 in the running OpenROAD through gdb (``Tcl_Eval`` on the
interpreter that ``tcl_interp()`` returns), so that the loop ended after step 7 and the script wrote the
database and its violation report as it does at its own end. The steps run are those that ``make route-second``
now runs (steps 1 to 7 of the same schedule with the same arguments, 14 threads); the database was renamed
``5_2_route_second.odb`` and stamped as that stage's result. This is a hand intervention in one run, not part
of the flow.

The running script read the edited route_resume.tcl after its own end: OpenSTA's ``source`` reads a script one
command at a time, so a change to a script while it runs is read by the run. The database had been written;
the run then stopped with an error on a line of the new text. Scripts of a running stage are not changed since.

The 130 violations left (the router's report of the second stage): metal spacing 80, rectangle-only 21,
shorts 16, end-of-line keep-outs 7, cut spacing 4, minimum width 2; M2 47, M4 33, M3 25, M5 8, M6 8, M1 4, V3 2,
V4 2, M7 1. 109 of them involve a clock net, 70 a supply net and 52 both: the upper tree's nets, which carry
the double width and spacing rule (clock_north_east_out in 19, clock_hub_north_out in 9, clock_root_out in 4),
and the gate and leaf nets of the inbound port entries (u_in_port...entry_clk_copy_1). They lie at the north
half (x 50 to 100 and 250 to 300 um, y 250 to 300 um: 29 and 21) and in the compare band.

runs/r19_route_second.png is that database (cells, macros and wires, no power grid).

Detailed routing in three stages
--------------------------------

Commits 1145323 and b547b31 make the resumed router two stages of the flow, each with its own check step:

- ``make route-second``: steps 1 to 7 of the schedule, into ``5_2_route_second.odb`` (about 4 h on 14 threads,
  above);
- ``make route``: the repair below on the second stage's routes, then steps 8 to 40 of the same schedule on the
  repaired database, then the fill cells.

The last stage's check step costs about 50 minutes again (the check covers every window), which buys a stage
that fits a session.

Routed-database repair
----------------------

``make eco`` repaired hold but not setup on a routed database (run record r16). Both causes were cut down on the
kit's small example (gcd, routed clean by the stock router, 1 thread; scripts outside the repository):

- OpenROAD's extractor changes the database's wires for the detailed router: after ``extract_parasitics`` and
  nothing else, ``detailed_route`` on the clean database stops in its first iteration with "pin not visited" on
  30 untouched nets (checkConnectivity) and then Signal 11. Without the extraction the same command ends at 0
  violations, as it does after destroying the wires of one or four nets, after legalizing with every cell
  locked, after an incremental global route around a destroyed wire, and after placing a new cell. The repair
  therefore extracts in sessions of its own (flow/eco_extract.tcl, which writes no database) and reads the SPEF.
- With detailed wires on its nets, the incremental global router builds its routes from them, and the resizer's
  first move stops at RSZ-0074 ("found route to 1 pins, expected 2", net _075_ of gcd), although the stored
  guides are those of the global-route stage, on which the same repair runs. With every signal wire detached
  from its net (``dbWire::detach``) the router builds its routes from the guides, and the setup repair runs to its
  end. Detaching and attaching every wire again leaves the database as it was: the detailed router then ends at
  0 violations as on the untouched database.

The repair session (flow/eco.tcl) now reads the SPEF, detaches the signal wires, starts the incremental global
router, repairs setup (an error now stops the stage) and hold, legalizes new and resized cells with the others
locked, destroys the wires of every net whose pins or cells changed and attaches the others again, ends the
incremental global router (which removes the wires of the further nets that it routes again), and resumes the
detailed router (flow/route_steps.tcl) instead of running the stock router, which would route every window
again. On gcd a check step in ripup mode 3 and one step in mode 0 routed four nets whose wires had been destroyed.

On gcd, with the flow's scripts, the kit's constraint and both corners:

.. code-block:: text

   routed, before, slow:                           setup -787.9 ps  hold -13.4 ps
   after repair, changed nets estimated, slow:     setup -770.1 ps  hold +4.9 ps
   repair: 1 hold buffer, 6 cells more, 88 nets changed, 349 wires attached again, 147 nets to route
   resumed router: check step 68 violations, step 1: 0
   routed, after repair, slow:                     setup -785.5 ps  hold +5.4 ps

gcd's setup miss is on its input and output paths, which the repair cannot mend; its hold miss was repaired on
the extracted wires.

On the whole design, the second stage's routes (130 violations) were extracted in a session of their own (4
threads, 6 minutes) and the repair session was run up to the detailed router (8 threads, a copy of flow/eco.tcl
that stops before routing; 6.4 minutes in all):

.. code-block:: text

   second stage, slow: worst setup slack -188.2 ps, total -11,654.4 ps, worst hold slack -74.4 ps
   second stage, fast: worst setup slack +155.6 ps, total 0.0 ps,       worst hold slack -93.0 ps
   signal wires detached: 114,986
   setup repair: 207 endpoints, 247 cells resized (93 up, 154 Vt), 42 pin swaps, 1 clone, 47 s, no RSZ-0074
   hold repair: 2,510 endpoints, 782 hold buffers, 84 s
   after repair, changed nets estimated, slow: setup +0.2 ps, hold +23.4 ps; fast: hold +10.0 ps
   2,418 cells more in the database; legalizing moved cells by up to 23.8 um (1,815 um in all)
   5,090 nets changed, 112,314 wires attached again

The global-route stage had read setup -0.2 ps and hold +23.6 and +10.0 ps on the same design (run record r17);
the detailed routes read 188 ps worse in setup and about 100 ps worse in hold. The worst setup paths run from a
data macro's read port to the ECC decode registers (u_data.g_word[11] to u_data.decoded[352], -188.2 ps), whose
macro clock pin is reached at 435.2 ps against 258.8 ps at the capturing register; the worst hold misses are scan
inputs of the inbound port entries and the write-data registers (u_in_port...data_q[131] SI, -74.4 ps at SS;
u_data.write_data_q[129] SI at FF). How much of the repair's estimate survives routing is not measured: the
layout's last stage does that.

The compare path of the first pass (u_issue.l1_header_q[36] to u_tags.l2_candidate, -468.9 ps signed off in r14)
reads -26.1 ps at SS on the same extraction (to u_tags.l2_candidate[12]; the next four endpoints -5.1 to -2.4 ps):
the key's broadcast takes 218 ps in three BUFx6f buffers, and the capturing leaf is reached 35 ps before the
launching one (335.1 against 300.4 ps). It is no longer the worst path; the key register was not duplicated.

The flow's clock check (``make check-clock`` on the second stage's database and its SPEF) failed on it: 10 clock
nets, the upper tree's among them, are not fully annotated, since their routes still hold violations. The clock
budget on detailed routes is therefore not measured.

The layout's last stage
-----------------------

``make route FLOW_THREADS=14`` (commit b547b31) was started on the second stage's database at 20:15. Its
extraction read the same slacks as above (-188.2 and -74.4 ps at SS, -93.0 ps hold at FF), and its repair made
the same changes as the probe (207 setup endpoints, 247 cells resized; 2,510 hold endpoints, 782 hold buffers):
the stage repeats exactly at a fixed thread count. Its router's check step (28-cell windows, 14 threads) ended
at 21:29 after 3,191 s and found 7,610 violations: metal spacing 3,704 (M1 805, M2 1,387, M3 685, M4 572),
shorts 1,725 (M4 901, M3 350, M2 313), end-of-line keep-outs 1,344, cut spacing 349; wire 1,655,309 um,
1,339,434 vias, peak 37.5 GB. The second stage had ended at 130 by its own count, so most of these come with
the repair: its new and resized cells were legalized under the unchanged nets' routes (the M1 spacing and the
shorts), and 5,090 nets were routed in the check step's single pass. The last stage thus starts its steps
from about as many violations as the second did, and its steps will cost about as much as steps 1 to 7
(about 3 hours). Its router had not ended when the session's work was landed, and the session's end stops it;
the stage has to be run again. Legalizing the repair's cells away from routed wires, or routing the changed
nets before the check, would lower that cost; neither is tried.

What stands
-----------

- Detailed routing is three stages of the flow; the first two have run on r17's global routes (3 h 34 min and
  about 4 h on 14 threads), and 130 violations are left, most of them on clock nets with the double width and
  spacing rule beside the power grid.
- The routed-database repair repairs setup and hold; on the second stage's routes it took setup from -188.2 to
  +0.2 ps and hold from -74.4 and -93.0 to +23.4 and +10.0 ps on the changed nets' estimate, with 247 resized
  cells and 782 hold buffers. Its routing on the whole design has not ended: the last stage's check step found
  7,610 violations after the repair, most of them where the repair's cells were legalized under routed wires.
- No routed database of the second pass is clean yet, so the sign-off has not judged it.
