Partition tree rework after the first sign-off run
===================================================

These runs started from the first routed partition's placement (first RTL,
8 threads for the flow stages) and stopped at global route. They were made to
clear the findings of the partition's first sign-off run before the revised
RTL was taken through the flow.

What the first sign-off run showed
-----------------------------------

::

    structure  drivers   4 nets with drivers that can fight: scan_out[0] .. scan_out[3]
    ir         drop/VDD  1.6504 % (at most 1), 11.6 mV at clkbuf_4_10_0_clk_regs (157.248, 29.43)
    ir         drop/VSS  1.4561 % (at most 1), 10.2 mV at clock_band_2_buffer (157.086, 29.7)
    slack      hold/func/SS  -0.016849 ns, scan_in[0] to g_slot[0].u_slot/written_bits[0]/SI
    slack      hold/func/FF  -0.015374 ns, u_cfg/cfg_rdata[7]/QN to g_slot[6].u_slot/word_valid[14]/SI
    clocks     slew/func/TT  61.21 ps (at most 60), u_index/read_select[1]/CLK

Causes
------

* Scan outputs. Synthesis drives each tied-off ``scan_out`` through a tie cell
  and a buffer. The stitch took the port off that net but left the buffer and
  the net, whose name was still ``scan_out[j]``, so the written netlist had
  two drivers on each port. The stitch now removes the dead cells back to the
  tie.
* Tree feeds. The tree stage read each leaf's position from ``getAvgXY``
  without dropping its first value (a found flag), so x was read as 1 and y
  as the real x. The pin-band feeds therefore took the leaves east of
  x = 143 um instead of those in the band, and each SRAM was fed above an
  arbitrary leaf. One band feed then drove 32 leaves (103.7 fF) from beside
  a tree buffer at a row end next to bitmap 6, and the two large buffers there
  were the IR hot spot. A level-5 branch also kept two band leaves 116 um
  away, which gave the 61.2 ps slew on ``read_select[1]``.
* Hold. The hold misses sat on scan links between the band and the slot rows
  and on the scan input, and the global-route estimate read them up to 17 ps
  better than sign-off.

Fixes
-----

* Leaf positions read correctly. Band feeds take at most eight leaves each
  and stand 4 um apart beside their branch driver.
* Each SRAM feed and band feed is first hung at a fixed level, then moved to
  the branch of its leaf's path whose measured arrival brings its sinks
  nearest the target: the mean arrival at the leaves for the band, 30 ps
  ahead of it for the SRAMs.
* Hold margin 20 ps after the tree and 25 ps at global route, and a new stage
  after detailed routing that repairs hold on the extracted database and
  routes again only the nets that it touched.

Results
-------

.. list-table::
   :header-rows: 1

   * - figure
     - first routed partition
     - this run
   * - mean arrival at the leaves, slow
     - not kept
     - 344.8 ps
   * - feeds from their target after the level choice
     - not measured
     - 1.1 to 34.4 ps
   * - IR drop, own estimate (``analyze_power_grid``, VDD)
     - 1.50 % (final database)
     - 0.77 % (after the tree)
   * - hold buffers after the tree
     - 3,464
     - 4,432
   * - global route, before repair
     - WNS -36.3 ps, hold -23.3 ps
     - WNS -14.5 ps, hold +12.4 ps
   * - global route, after repair
     - WNS +10.3 ps, hold +10.0 ps
     - WNS +10.5 ps (SS), hold +23.3 ps (FF), 870 hold buffers
   * - overflow
     - 0
     - 0

Of the 3,898 hold buffers in the database after the tree, 2,612 drive scan
inputs. The chains are stitched by position at global placement, before the
tree exists, so neighbouring flops on a chain often sit on different leaves.
Reordering the chains by leaf after the tree would remove most of them, and is
not done yet.

The IR figure here is the flow's own estimate, used only to compare the two
placements; sign-off's figure on the new build is in the partition's next run
record. The incremental reroute of the hold stage was tried once on the first
routed database (8 buffers, 64 nets): iteration 0 took 7 minutes for a tenth of
the die on 4 threads, so the stage skips detailed routing when it adds no cell.
