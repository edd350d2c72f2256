Top clock tree and global route, run 13
=======================================

Run 13 starts from a placement with the old scan order (run 11's netlist), so
its scan-input misses are those of run 11. Its purpose was the clock tree.

Partition view for the tree
---------------------------

The partition's placement view has its unbuffered clock net on the ``clk``
pin: 2,113 fF at SS, 107.4 ps of insertion. No buffer can drive that, and a
first tree put the partitions' pins at 1.1 to 1.5 ns. Until the routed view
exists, a run-time copy of the view with 5 fF on ``clk`` (a clock buffer input
and its wire) stands in. Insertion stays at the view's 107.4 ps.

Tree
----

The register trees are built by ``clock_tree_synthesis`` with the partitions'
clock pins taken off. The partitions get a trunk of their own along the spine
centre (a BUFx12f every 100 um) with a tap at each partition pin, and delay
buffers where a tap is early. The ``axi_aclk`` tree (14 registers, 4 gates)
came out 255 ps ahead of ``clk``, which broke setup and hold on the timed
crossings, so its root gets delay buffers too::

    top registers: mean clk arrival 466.6 ps; partition insertion 107.4 ps
    u_bank0..7 registers -8.7 .. +11.4 ps from the top's mean
    axi_aclk registers -6.0 ps from the mean of clk
    top register latency 450 to 570 ps (about 120 ps of skew, largest at the west end)

After repair (719 slew buffers, 1,989 hold buffers) and legalization: setup
WNS -81.8 ps, TNS -387.9 ps, hold +8.4 ps. Most hold buffers sit on partition
outputs, because the placement view's arcs have an ideal clock inside the
partition.

Global route
------------

::

    Total  11573696  578138  5.00%  0 / 0 / 0       (overflow 0)
    [INFO GRT-0018] Total wirelength: 360885 um
    after repair: setup WNS -161.8 ps, TNS -897.6 ps, hold -9.0 ps (FF)

The worst paths are clock skew inside the top's register tree:
``u_hit_filter/filter_valid`` -161.8 ps (launch at about 563 ps, capture at
about 411 ps, on a 12-level path) and the bank roads into the arbiter (-45.7
ps). Early sign-off on this database passes (lock, placement, exceptions,
constrained, sdc). Repair of total negative slack on global-route parasitics
took most of the 1,498 s stage.

What follows
------------

The tree must balance the west end zone's registers with the spine (they are
the late launch of the filter path), and the run must restart from the run 12
placement with the new scan order and the partition's routed view.

Detailed routing of run 13 was started with timing unmet to get a first full
sign-off run. It did not converge: 4,818 violations after iteration 0 and
6,234 at 10% of iteration 1, and it was still running when the session
ended. The likely cause, not yet confirmed from the markers, is that the
partitions stand at x = 20 + 202k um, off the 0.048 um M4/M5 track pitch, so
every partition pin needs off-track access. The floorplan should put the
partitions on the track grid.

Two budgets must be agreed before the next tree. The partition's routed view
will carry about 350 to 390 ps of insertion delay (its own tree has 142 to 388
ps of latency), while the top's registers sit at a mean of about 467 ps. The
``clk`` and ``axi_aclk`` trees must also stay balanced against each other,
because their crossings are timed. Before the AXI root was delayed they missed
by 375 ps (setup) and 187 ps (hold). About 1,989 hold buffers went onto
partition outputs because the placement view assumes an ideal clock inside the
partition, so that count will fall with the routed view. The FF library lacks
some XOR and XNOR arcs that the SS library has (STA-1111).
