Placed and post-tree partition views with the fold and the earliest arcs
========================================================================

The partition's timing views are written at three stages, each corner in an
OpenROAD session of its own. The placed abstract (``make abstract-pr_bank``,
from ``3_place``) is read by the top's synthesis and placement. The post-tree
views (``make tree-views-pr_bank``, from ``4_spares``, in ``tree_views/``)
let the top's tree be built before the partition is routed. The routed views
(``make views-pr_bank``, in ``views/``) are the hand-off views. Until now only
the routed views had their setup and hold folded over the pin's transition
with the derates (``flow/scripts/view_fold.tcl``, see
:doc:`top_sixth_pass`) and came with ``pr_bank_CORNER_min.lib``, whose
clk-to-output arcs are the earliest paths out (``flow/scripts/view_min.tcl``,
see :doc:`top_seventh_pass`).

Cause
-----

``write_timing_model`` gives each input one scalar setup and one hold value,
at a sharp edge and without the derates, and writes each clk-to-output arc
from the latest path to the pin. The placed and post-tree views kept both, so
the top's placement saw no transition at the partition pins, none of the
partition's derates and no pin limits, and a top tree built on the post-tree
views would time hold on the latest path out of the partition.

All three views were already written without port drivers: the SDC sets its
driving cell only when ``::abstract_view`` is not set, and every view script
sets it. Nothing checked that, although ``write_timing_model`` counts the clock
port's driving cell into every arc.

Change
------

* ``flow/scripts/abstract.tcl`` now runs the steps of ``final_abstract.tcl``
  after ``write_timing_model``: the supply pins out of the view,
  ``view_fold.tcl``, the LEF, the port-register latency (post-tree views only)
  and ``view_min.tcl`` last, because it removes the derates. The file names
  are unchanged, and ``pr_bank_CORNER_min.lib`` is written beside each view.
* ``view_fold.tcl`` writes the session's SDC and stops with FLW-0110 when it
  holds a ``set_driving_cell``. A session that read the SDC without
  ``::abstract_view`` stopped there, as it should::

    [ERROR FLW-0110] .../pr_bank_slow.lib was written with a port driver: set_driving_cell
    -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {cfg_valid}]

* The Makefile recipes of both targets list ``view_fold.tcl`` and
  ``view_min.tcl`` among their inputs.

Runs
----

All runs were made on copies of run 27's partition databases, one session a
corner, at 2 threads. The committed scripts, run again first, gave placed and
post-tree views identical to run 27's. With the change, the slow corner's
logs read::

    placed     [INFO FLW-0099] setup and hold of 84 inputs folded over transitions of 10, 40, 80, 160, 320 ps,
                               at most 80 ps at each; at most 8 fF on each of 102 outputs
               [INFO FLW-0104] pr_bank_slow_min.lib: 102 of 110 outputs with an earliest clk-to-output arc;
                               largest difference 5.57 ps (road_valid fall)
    post-tree  [INFO FLW-0082] 178 port registers, mean clk arrival 425.0 ps
               [INFO FLW-0104] tree_views/pr_bank_slow_min.lib: 102 of 110 outputs with an earliest
                               clk-to-output arc; largest difference 34.97 ps (end_count[2] rise)

* The clk-to-output arcs of the six late views are the same as before at
  every output. The fold only adds the 8 fF limit to them. The LEFs and the
  post-tree latency files are unchanged.
* The routed views came out identical to run 27's: the three views, the three
  min views, the LEF and the three latency files.
* The top's synthesis on the folded placed view gave a netlist identical to
  run 27's, with the same warnings.
* A session now takes 51 to 60 s for a placed view (11 to 14 s before), 93
  to 96 s for a post-tree view (20 to 24 s) and 96 to 102 s for a routed one.

The first table gives, for each group of inputs, the largest change of a
setup or hold value from the old scalar to the folded table, at 10 ps and at
80 ps of transition (the pin limit), in ps.

.. list-table::
   :header-rows: 1

   * - views
     - inputs
     - setup, SS
     - hold, SS
     - setup, TT
     - hold, TT
     - setup, FF
     - hold, FF
   * - placed
     - ``hit_*``
     - +5.2 / +23.0
     - -2.1 / -17.3
     - +4.6 / +23.4
     - -2.3 / -15.3
     - +4.0 / +16.6
     - -2.3 / -13.3
   * - placed
     - ``road_credit``
     - +5.2 / +23.0
     - -0.8 / -16.5
     - +4.5 / +19.8
     - -1.4 / -15.1
     - +4.0 / +16.5
     - -1.6 / -12.9
   * - placed
     - ``cfg_*``
     - +5.2 / +22.9
     - -2.1 / -17.3
     - +4.5 / +23.4
     - -2.3 / -15.3
     - +4.0 / +16.5
     - -2.3 / -13.3
   * - placed
     - ``rst_n``
     - +3.9 / +21.0
     - -2.0 / -17.3
     - +3.7 / +23.4
     - -2.2 / -15.3
     - +3.3 / +15.1
     - -2.3 / -13.1
   * - placed
     - ``scan_in``
     - +10.0 / +28.1
     - +4.2 / -13.8
     - +8.5 / +24.2
     - +2.8 / -12.7
     - +7.4 / +20.2
     - +2.3 / -10.4
   * - post-tree
     - ``hit_*``
     - +35.0 / +58.8
     - +29.8 / +8.3
     - +28.1 / +48.9
     - +22.6 / +5.7
     - +24.4 / +40.4
     - +18.9 / +7.6
   * - post-tree
     - ``road_credit``
     - +31.9 / +55.7
     - +26.1 / +4.6
     - +25.0 / +45.9
     - +19.0 / +2.3
     - +21.1 / +37.1
     - +15.2 / +3.9
   * - post-tree
     - ``cfg_*``
     - +34.5 / +58.4
     - +29.2 / +7.7
     - +27.7 / +48.5
     - +22.2 / +5.2
     - +24.1 / +40.0
     - +18.5 / +7.2
   * - post-tree
     - ``rst_n``
     - +34.3 / +58.1
     - +28.9 / +7.4
     - +27.5 / +48.3
     - +21.9 / +4.9
     - +23.8 / +39.8
     - +18.2 / +6.9
   * - post-tree
     - ``scan_in``
     - +25.8 / +43.3
     - +20.8 / +8.4
     - +21.2 / +36.7
     - +16.9 / +7.6
     - +18.7 / +31.1
     - +14.8 / +8.3

On the placed views the clock is ideal, so the derates reach only the short
data paths behind the pins (about 5 ps at SS), and the transition does the
rest. On the post-tree views the derates also reach the capture clock's
latency, which is what makes setup 24 to 35 ps and hold 18 to 30 ps harder
near a sharp edge.

The second table gives, for each group of outputs, the largest difference
between the latest and the earliest clk-to-output arc, which is what the min
view takes off, in ps. The routed views of run 27 are given for comparison.

.. list-table::
   :header-rows: 1

   * - outputs
     - placed, SS / TT / FF
     - post-tree, SS / TT / FF
     - routed, SS / TT / FF
   * - ``road_*``
     - 5.6 / 3.5 / 2.6
     - 30.1 / 23.4 / 18.9
     - 21.7 / 15.5 / 11.6
   * - ``end_*``
     - 5.1 / 3.2 / 2.2
     - 35.0 / 28.0 / 22.9
     - 23.3 / 16.9 / 13.1
   * - ``drop_*``
     - 5.3 / 3.4 / 2.2
     - 34.8 / 27.8 / 22.7
     - 23.3 / 16.9 / 13.1
   * - ``cfg_*``
     - 5.4 / 3.3 / 2.2
     - 35.0 / 28.0 / 23.0
     - 23.3 / 17.0 / 13.3
   * - ``scan_out``
     - 5.5 / 3.8 / 2.9
     - 24.8 / 19.8 / 16.2
     - 21.7 / 15.5 / 12.1

Where the top reads them
------------------------

The top's stages after placement read ``pr_bank_CORNER_min.lib`` as the
minimum library of each scene wherever it stands beside the late view, so a
top tree built on ``tree_views/`` now reads the post-tree min views with no
change to the top's flow. The top's synthesis and placement read the slow
placed view alone and no min view, so the hold figure of the top's placement
report is still on the latest arcs out of the partition.

We ran the top's synthesis and placement (``report-pr_engine``, 2 threads) on
the folded placed views, and on run 27's placed views as a control. The
control gave a placement report identical to run 27's. The top's synthesis
is unchanged, but its placement is not, because the placed views now carry
the 8 fF and 80 ps pin limits and the repairs act on them:

.. list-table::
   :header-rows: 1

   * - top placement
     - run 27's placed views
     - folded placed views
   * - capacitance misses found by ``repair_design``
     - 32
     - 549
   * - buffers put in by ``repair_design``
     - 2,056
     - 4,667
   * - logic cells
     - 16,223
     - 18,878
   * - SLVT share of the top's cells
     - 0.8%
     - 1.3%
   * - setup, SS
     - -67.4 ps (TNS -439.0 ps)
     - -52.3 ps (TNS -232.3 ps)
   * - hold, SS
     - +39.8 ps
     - +39.8 ps

Run 27's top read the same limits from its tree stage on, in the routed
views, and buffered 141 partition outputs at global route. How the extra
placement buffers carry through the top's tree and routing is not known,
since those stages were not run.

Clock wires of the post-tree views
----------------------------------

``abstract.tcl`` sets the clock wires to M5 before it reads the constraints,
and ``constraints.tcl`` then sources the platform's ``setRC.tcl``, which sets
them back to its estimate of about 51 ohm/um. The post-tree views are
therefore timed on other clock wires than the tree was built for
(``cts.tcl`` sets M5 after the constraints). One slow-corner session with the
setting moved after the constraints read a mean port-register arrival of
317.8 ps, against 425.0 ps as written and 306.9 ps on the routed views. Its
clk-to-output arcs came within 28.1 ps of the routed ones on average, against
121.0 ps. This is not changed here, because it moves the latency that the
top's tree balances against by 107 ps.

Not checked
-----------

* The top's tree, routing and sign-off were not run on the new views. A tree
  on ``tree_views/`` now sees the folded values and the min views.
* The wall time of ``make check``, which builds the placed views at 6
  threads, was not measured. The three placed views took 2.6 to 2.9 minutes
  at 2 threads, against about 40 s before.
* Sign-off's top-level run reads the routed late views only, as before.
