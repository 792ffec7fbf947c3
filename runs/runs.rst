Runs
====

Each row is a run that decided something. Setup slack is at the slow corner
(SS, 0.63 V, 100 C) with the functional constraints, 5% derates and 27 ps of
setup uncertainty. Placement runs use placement parasitics and ideal clocks,
so their hold is only indicative; routed runs give sign-off's hold at the
fast corner. DRC counts the router's violations, and for sign-off runs the
verdict of the DRC deck.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold WNS (ps)
     - Overflow
     - DRC
     - Area (um2)
     - Record
   * - synth-1
     - 64da28b
     - synthesis
     - met (estimate)
     - not reported
     - not run
     - not run
     - not run
     - 29,814 cells
     - `synth-1 <synth-1.rst>`_
   * - place-1
     - fbd93b2
     - detailed placement
     - -132.8
     - -1,335.9
     - not reported
     - not run
     - not run
     - 18,418 (53%)
     - `place-1 <place-1.rst>`_
   * - place-2
     - e32cad9
     - detailed placement
     - +18.7
     - 0
     - -6.9
     - not run
     - not run
     - 18,447 (54%)
     - `place-2 <place-2.rst>`_
   * - route-1
     - b63de30
     - GDS
     - +35.8
     - 0
     - +8.2
     - 0
     - 0 (router)
     - 18,611 (54%)
     - `route-1 <route-1.rst>`_
   * - signoff-1
     - c70c7a7
     - whole sign-off on route-1
     - +35.8
     - 0
     - +8.2
     - 0
     - 0
     - 18,611 (54%)
     - `signoff-1 <signoff-1.rst>`_
   * - signoff-2
     - dda3e26
     - whole sign-off
     - +28.3
     - 0
     - +5.1
     - 0
     - 0
     - 18,642 (54%)
     - `signoff-2 <signoff-2.rst>`_
   * - signoff-3
     - 5db64d2
     - whole sign-off, SIGNOFF PASS
     - +53.0
     - 0
     - +6.8
     - 0
     - 0
     - 18,642 (54%)
     - `signoff-3 <signoff-3.rst>`_
   * - signoff-4
     - e5e46d5
     - make signoff, clean checkout, SIGNOFF PASS
     - +53.0
     - 0
     - +6.8
     - 0
     - 0
     - 18,642 (54%)
     - `signoff-4 <signoff-4.rst>`_
   * - scan-2
     - 8bd2ef1
     - scan shift of the placed and routed netlists against the stitch record
     - not run
     - not run
     - not run
     - not run
     - not run
     - not run
     - `scan-2 <scan-2.rst>`_
   * - views-1
     - 8cacae9
     - hand-off views of signoff-4's database, read back
     - +125.4 (ports, model)
     - 0
     - +8.7 (ports, model, FF)
     - not run
     - not run
     - 18,642 (54%)
     - `views-1 <views-1.rst>`_
   * - eco-1
     - 8876ef1
     - ECO stage on the routed database, nothing to repair; final database
       equal to signoff-4's
     - +53.0
     - 0
     - +6.8
     - not run
     - 0 (router)
     - 18,642 (54%)
     - `eco-1 <eco-1.rst>`_
   * - signoff-5
     - 3be606e
     - make signoff, clean checkout, SIGNOFF PASS under the renewed limits
     - +53.0
     - 0
     - +6.8
     - 0
     - 0
     - 18,642 (54%)
     - `signoff-5 <signoff-5.rst>`_
   * - release-candidate-1
     - 3be606e
     - release run after signoff-5, release faults planted; not released
       (review R33 to R35)
     - +53.0
     - 0
     - +6.8
     - 0
     - 0
     - 18,642 (54%)
     - `release-candidate-1 <release-candidate-1.rst>`_
   * - eco-2
     - bc42053
     - ECO in both modes on the database of signoff-5; the shift session
       buffers one reset path
     - +45.8 (flow)
     - 0
     - +9.7 (flow, FF)
     - not run
     - 0 (router)
     - 18,646 (54%)
     - `eco-2 <eco-2.rst>`_
   * - signoff-6
     - bc42053
     - make signoff, clean checkout, SIGNOFF PASS
     - +53.0
     - 0
     - +9.5
     - 0
     - 0
     - 18,646 (54%)
     - `signoff-6 <signoff-6.rst>`_
   * - release-1.0
     - bc42053
     - release run after signoff-6, release faults planted; released
     - +53.0
     - 0
     - +9.5
     - 0
     - 0
     - 18,646 (54%)
     - `release-1.0 <release-1.0.rst>`_
   * - functional-eco-1
     - 8fb7cc1
     - functional ECO of release 1.1 on release 1.0's routed database,
       post-route ECO in both modes, partial sign-off
     - +53.0
     - 0
     - +9.5
     - 0
     - 0 (router)
     - 18,716 (54%)
     - `functional-eco-1 <functional-eco-1.rst>`_
   * - views-2
     - 8fb7cc1
     - hand-off views of release 1.1 read back, port tables measured again
     - not run
     - not run
     - +9.7 (AXI inputs, FF, models)
     - not run
     - not run
     - not run
     - `views-2 <views-2.rst>`_
   * - signoff-7
     - d304040
     - make signoff, clean checkout, SIGNOFF PASS with frozen
     - +53.0
     - 0
     - +9.5
     - 0
     - 0
     - 18,716 (54%)
     - `signoff-7 <signoff-7.rst>`_
   * - release-1.1
     - d304040
     - release run after signoff-7, release faults planted; released
     - +53.0
     - 0
     - +9.5
     - 0
     - 0
     - 18,716 (54%)
     - `release-1.1 <release-1.1.rst>`_
   * - metal-eco-1
     - working tree before 7e89b47
     - metal-only ECO on release 1.1, post-route ECO stopped at a setup miss
     - -7.0 (flow)
     - -7.0 (flow)
     - +9.7 (flow)
     - 0
     - 0
     - 18,716 (54%)
     - `metal-eco-1 <metal-eco-1.rst>`_
   * - metal-eco-2
     - 7e89b47
     - metal-only ECO on release 1.1, both post-route ECO modes clean
     - +45.5 (flow)
     - 0
     - +9.7 (flow)
     - 0
     - 0
     - 18,716 (54%)
     - `metal-eco-2 <metal-eco-2.rst>`_
   * - signoff-8
     - 2eb50d3
     - make signoff and a record run on the working build, SIGNOFF PASS with
       frozen against release 1.1
     - +53.0
     - 0
     - +9.5
     - 0
     - 0
     - 18,716 (54%)
     - `signoff-8 <signoff-8.rst>`_
   * - release-candidate-2
     - bf6df0d, 952b97c
     - clean checkouts: make signoff stopped at the pictures, then the
       release run failed one release fault; not released
     - +53.0
     - 0
     - +9.5
     - 0
     - 0
     - 18,716 (54%)
     - `release-candidate-2 <release-candidate-2.rst>`_
   * - signoff-9
     - 8357330
     - make signoff, clean checkout, SIGNOFF PASS with frozen against
       release 1.1
     - +53.0
     - 0
     - +9.5
     - 0
     - 0
     - 18,716 (54%)
     - `release-1.2 <release-1.2.rst>`_
   * - release-1.2
     - 8357330
     - release run after signoff-9, release faults planted; released
     - +53.0
     - 0
     - +9.5
     - 0
     - 0
     - 18,716 (54%)
     - `release-1.2 <release-1.2.rst>`_
   * - layout-1.2.1 (1)
     - b87f678 (earlier form)
     - detailed routing, one short left after three more calls
     - not reached
     - not reached
     - not reached
     - 0
     - 1
     - not reached
     - `layout-1.2.1 <layout-1.2.1.rst>`_
   * - layout-1.2.1 (2)
     - b87f678 (earlier form)
     - final database, 9 macro gate outputs over the slew limit
     - +25.0 (flow)
     - 0
     - +2.2 (flow)
     - 0
     - 0
     - not reported
     - `layout-1.2.1 <layout-1.2.1.rst>`_
   * - layout-1.2.1 (3)
     - b87f678
     - final database, GDS and views
     - +25.0 (flow)
     - 0
     - +6.0 (flow)
     - 0
     - 0
     - 18,549 (54%)
     - `layout-1.2.1 <layout-1.2.1.rst>`_
   * - signoff-10
     - b87f678
     - make signoff: frozen (path) and record failed, all else passed
     - +22.5
     - 0
     - +7.3
     - 0
     - 0
     - 18,549 (54%)
     - `signoff-10 <signoff-10.rst>`_
   * - signoff-11
     - 18de8c6
     - whole sign-off with --record, SIGNOFF PASS
     - +22.5
     - 0
     - +7.3
     - 0
     - 0
     - 18,549 (54%)
     - `signoff-10 <signoff-10.rst>`_
   * - signoff-12
     - 0e4f504
     - make signoff on a fresh clone, passed; its release run failed fault slvt_share
     - +22.5
     - 0
     - +7.3
     - 0
     - 0
     - 18,549 (54%)
     - `release-1.2.1 <release-1.2.1.rst>`_
   * - signoff-13
     - 098e3f9
     - make signoff on a fresh clone, SIGNOFF PASS, every own check passed
     - +22.5
     - 0
     - +7.3
     - 0
     - 0
     - 18,549 (54%)
     - `release-1.2.1 <release-1.2.1.rst>`_
   * - release-1.2.1
     - 098e3f9
     - release run after signoff-13, twelve faults planted; released
     - +22.5
     - 0
     - +7.3
     - 0
     - 0
     - 18,549 (54%)
     - `release-1.2.1 <release-1.2.1.rst>`_
   * - speed-1
     - 098e3f9
     - GDS at 800 ps, RTL of release 1.2.1, flow extraction, no sign-off
     - +18.6
     - 0
     - +9.8
     - 0
     - 0
     - 18,650 (54%)
     - `speed-1 <speed-1.rst>`_
   * - speed-2
     - 8ec72c5
     - GDS of both grades with the four changes, and layouts without the weight codes; flow extraction
     - +2.3 (1.125 GHz, before leakage recovery)
     - 0
     - not kept
     - 0
     - 0
     - 37,992 placed cells (1.125 GHz)
     - `speed-2 <speed-2.rst>`_
   * - signoff-14
     - 8ec72c5
     - make signoff-grade GRADE=1g25 in the build folder; 30 passed, record failed (no row yet)
     - +26.5
     - 0
     - +9.7
     - 0
     - 0
     - 38,660 placed cells
     - `speed-2 <speed-2.rst>`_
   * - speed-3
     - b81e8e8
     - GDS of both grades from the release 1.3 RTL; flow extraction
     - +25.0 (1.125 GHz), +20.8 (1.25 GHz)
     - 0
     - +7.5 (1.125 GHz), +5.0 (1.25 GHz)
     - 0
     - 0
     - 35,858 and 37,141 placed cells
     - `speed-3 <speed-3.rst>`_
   * - signoff-15
     - b81e8e8
     - make signoff steps, 1.125 GHz; SIGNOFF PASS, feed point check failed
     - +23.9
     - 0
     - +9.9
     - 0
     - 0
     - 35,875 placed cells
     - `signoff-17 <signoff-17.rst>`_
   * - signoff-16
     - b81e8e8
     - make signoff steps, 1.25 GHz; 29 passed, clocks failed (one pin's slew)
     - not kept
     - 0
     - not kept
     - 0
     - 0
     - 37,141 placed cells
     - `signoff-17 <signoff-17.rst>`_
   * - signoff-17
     - 7162453
     - make signoff, both grades, --record; SIGNOFF PASS twice, one own check reworked
     - +23.9, +26.0
     - 0
     - +9.9, +10.4
     - 0
     - 0
     - 35,875 and 37,217 placed cells
     - `signoff-17 <signoff-17.rst>`_
   * - signoff-18
     - 7162453
     - make signoff on a fresh clone, both grades; SIGNOFF PASS twice, every own check passed
     - +23.9, +26.0
     - 0
     - +9.9, +10.4
     - 0
     - 0
     - 35,875 and 37,217 placed cells
     - `release-1.3 <release-1.3.rst>`_
   * - release-1.3
     - 7162453
     - release runs of both grades after signoff-18, twelve faults each; released
     - +23.9, +26.0
     - 0
     - +9.9, +10.4
     - 0
     - 0
     - 35,875 and 37,217 placed cells
     - `release-1.3 <release-1.3.rst>`_
   * - compact-1
     - fd5e9a7
     - detailed routing, three macro arrangements of the compact derivative; one row chosen
     - +35.7, +23.9, +7.5 (routed, before the leakage stage)
     - 0
     - not judged
     - 1,040, 2,168 and 1,702 edges over the adjusted capacity, each with free tracks
     - 0
     - 36,971 placed cells (one row)
     - `compact-1 <compact-1.rst>`_
   * - compact-2
     - fd5e9a7
     - sign-off power and drop of the compact derivative, ``ir`` variant; VSS 3.38%, then 1.50% with the points on the crossings
     - not run
     - not run
     - not run
     - not run
     - not run
     - 36,971 placed cells
     - `compact-2 <compact-2.rst>`_
   * - signoff-19
     - fd5e9a7
     - make signoff of the compact derivative; SIGNOFF FAIL on ``record`` alone (no row yet), 30 checks and every own check passed
     - +24.8
     - 0
     - +9.5
     - 0
     - 0
     - 36,971 placed cells
     - `release-1.4 <release-1.4.rst>`_
   * - signoff-20
     - fd5e9a7
     - sign-off of the compact derivative with --record; SIGNOFF PASS, runs/signoff.csv renewed with its name
     - +24.8
     - 0
     - +9.5
     - 0
     - 0
     - 36,971 placed cells
     - `release-1.4 <release-1.4.rst>`_
   * - signoff-21
     - 84e960d
     - make signoff on a fresh clone, three levels; SIGNOFF PASS three times, every own check passed
     - +23.9, +26.0, +24.8
     - 0
     - +9.9, +10.4, +9.5
     - 0
     - 0
     - 35,875, 37,217 and 36,971 placed cells
     - `release-1.4 <release-1.4.rst>`_
   * - release-1.4
     - 84e960d
     - release runs of the three levels after signoff-21, twelve faults each; released
     - +23.9, +26.0, +24.8
     - 0
     - +9.9, +10.4, +9.5
     - 0
     - 0
     - 35,875, 37,217 and 36,971 placed cells
     - `release-1.4 <release-1.4.rst>`_
   * - lp-1
     - 8694fda
     - global routing, two macro arrangements of the low-leakage derivative; five channels chosen
     - +9.9, -119.7 (global routing, after repair)
     - 0, -1,556.8
     - not judged
     - 3,842 and 3,768 edges over the adjusted capacity, each with free tracks
     - not run
     - 38,742 placed cells (five channels)
     - `lp-1 <lp-1.rst>`_
   * - lp-2
     - b3c1168
     - sign-off of the low-leakage derivative; SIGNOFF FAIL on its faults and record, floorplan check failed on utilization, blockages and a chain trace
     - +24.2
     - 0
     - +10.2
     - 0
     - 0
     - 38,742 placed cells, 54.56% routed utilization
     - `lp-2 <lp-2.rst>`_
   * - signoff-22
     - 8b14106
     - sign-off of the low-leakage derivative with --record; SIGNOFF PASS, runs/signoff.csv holds its name
     - +25.6
     - 0
     - +8.9
     - 0
     - 0
     - 37,642 placed cells, 54.26% routed utilization
     - `release-1.5 <release-1.5.rst>`_
   * - signoff-23
     - 5b16698
     - make signoff on a fresh clone, four levels; SIGNOFF PASS four times, every own check passed
     - +23.9, +26.0, +24.8, +25.6
     - 0
     - +9.9, +10.4, +9.5, +8.9
     - 0
     - 0
     - 35,875, 37,217, 36,971 and 37,642 placed cells
     - `release-1.5 <release-1.5.rst>`_
   * - release-1.5
     - 5b16698
     - release runs of the four levels after signoff-23, twelve faults each; the derivative's first run failed one fault's expected line and passed again on ca156ed; released
     - +23.9, +26.0, +24.8, +25.6
     - 0
     - +9.9, +10.4, +9.5, +8.9
     - 0
     - 0
     - 35,875, 37,217, 36,971 and 37,642 placed cells
     - `release-1.5 <release-1.5.rst>`_
   * - sizing-1
     - 4759f3f
     - three and four gray nodes: sizing bench on RTL and netlists in both memory organizations, synthesis and equivalence, the grade's trials to global routing with early sign-off; not released
     - +23.1 (N = 3), +20.0 (N = 4) at global routing
     - 0
     - +10.0, +10.2 (FF, global routing)
     - 753 and 1,596 edges over the adjusted capacity, all with free tracks
     - not run
     - 30,986 and 33,350 placed cells
     - `sizing-1 <sizing-1.rst>`_
   * - signoff-24
     - 63dc65d
     - make signoff on a fresh clone, four levels; SIGNOFF PASS four times, every own check passed; final databases bit-identical to release 1.5
     - +23.9, +26.0, +24.8, +25.6
     - 0
     - +9.9, +10.4, +9.5, +8.9
     - 0
     - 0
     - 35,875, 37,217, 36,971 and 37,642 placed cells
     - `release-1.6 <release-1.6.rst>`_
   * - release-1.6
     - 63dc65d
     - release runs of the four levels after signoff-24, twelve faults each; releases 1.3 to 1.5 rebuilt bit-identical from their commits; released
     - +23.9, +26.0, +24.8, +25.6
     - 0
     - +9.9, +10.4, +9.5, +8.9
     - 0
     - 0
     - 35,875, 37,217, 36,971 and 37,642 placed cells
     - `release-1.6 <release-1.6.rst>`_
   * - clock-1
     - 1ee3b1d
     - clock gate report on the four released layouts; the port register check extended to both modes and every port group, failing the 1.25 GHz grade of release 1.6 at +33.8 ps; that grade's tree rebuilt with a 15 ps limit and its groups balanced, routed, its port registers within 17.6 ps; its sign-off with the record renewed, SIGNOFF PASS
     - +14.6 (1.25 GHz)
     - 0
     - +8.4 (FF)
     - 0
     - 0
     - 37,412 placed cells
     - `clock-1 <clock-1.rst>`_
   * - signoff-25
     - c303b5c
     - make signoff on a fresh clone, four levels; SIGNOFF PASS four times, every own check passed, the extended clock check included; three final databases bit-identical to release 1.6, the 1.25 GHz grade's that of clock-1
     - +23.9, +14.6, +24.8, +25.6
     - 0
     - +9.9, +8.4, +9.5, +8.9
     - 0
     - 0
     - 35,875, 37,412, 36,971 and 37,642 placed cells
     - `release-1.7 <release-1.7.rst>`_
   * - release-1.7
     - c303b5c
     - release runs of the four levels after signoff-25, twelve faults each; released
     - +23.9, +14.6, +24.8, +25.6
     - 0
     - +9.9, +8.4, +9.5, +8.9
     - 0
     - 0
     - 35,875, 37,412, 36,971 and 37,642 placed cells
     - `release-1.7 <release-1.7.rst>`_
   * - reset-1
     - e281722 to 5b3f837
     - AXI reset mend, the four levels laid out anew, the 1.125 GHz grade's whole sign-off on the development build (leakage 1.5259 mW, then 1.4870 mW with a floor of 15 ps), the derivative's hold margin trial
     - +18.7, then +18.4
     - 0
     - +9.4
     - 0
     - 0
     - 36,274 placed cells
     - `reset-1 <reset-1.rst>`_
   * - mutants-2
     - 74f15ff
     - the mutant runs of the four levels in signoff-26, and the BUSY timing test
     - not applicable
     - not applicable
     - not applicable
     - not run
     - not run
     - 28 of 30 and 17 of 20 caught at each level
     - `mutants-2 <mutants-2.rst>`_
   * - signoff-26
     - 74f15ff
     - make signoff of the four levels from a clean checkout: SIGNOFF PASS at each, the derivative's own floorplan check failed (54.74%)
     - +18.4, +20.0, +26.7, +26.7
     - 0
     - +9.4, +9.2, +6.8, +9.2
     - 0
     - 0
     - 36,274, 36,885, 35,273 and 39,304 placed cells
     - `release-1.8 <release-1.8.rst>`_
   * - release-1.8
     - 74f15ff to 5b3f837
     - release runs of the four levels after signoff-26, fourteen faults each
     - +18.4, +20.0, +26.7, +26.7
     - 0
     - +9.4, +9.2, +6.8, +9.2
     - 0
     - 0
     - 36,274, 36,885, 35,273 and 39,304 placed cells
     - `release-1.8 <release-1.8.rst>`_
   * - lp-3
     - 98096c1, 273d0dc
     - the low-leakage derivative's memory gates fed by hold, three trials to global routing, the kept one to GDS (development build, flow's figures)
     - +24.1
     - 0
     - +9.0
     - 0
     - 0
     - 37,459 placed cells, 54.27%
     - `lp-3 <lp-3.rst>`_
   * - signoff-27
     - 98096c1
     - make signoff of the four levels from a clean checkout: SIGNOFF PASS at each, every own check passed
     - +18.4, +20.0, +26.7, +27.8
     - 0
     - +9.4, +9.2, +6.8, +10.0
     - 0
     - 0
     - 36,274, 36,885, 35,273 and 37,459 placed cells
     - `release-1.8.1 <release-1.8.1.rst>`_
   * - release-1.8.1
     - 98096c1
     - release runs of the four levels after signoff-27, fourteen faults each
     - +18.4, +20.0, +26.7, +27.8
     - 0
     - +9.4, +9.2, +6.8, +10.0
     - 0
     - 0
     - 36,274, 36,885, 35,273 and 37,459 placed cells
     - `release-1.8.1 <release-1.8.1.rst>`_
