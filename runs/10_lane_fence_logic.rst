.. ===========================================================================
.. 10_lane_fence_logic.rst -- lane fences take their read multiplexers
.. ===========================================================================

========================================
Run 10: lane fences take their logic
========================================

Run 06's overflow was read against the macro, channel and fence positions.
It lay in three places: at the lane fence edges (x = 275 to 290 um and 340
to 366 um, 557 overflowed gcells), over the bank 1 macros (x = 135 to
160 um, 526) and over the PSN state register file in the connection-state
column (x = 220 to 236 um, 517). Typical lines of the congestion report:

.. code-block:: text

   comment: capacity:19 usage:20 overflow:1  bbox = (279.3000, 3.4200)   (lane 0 fence edge)
   comment: capacity:7 usage:8 overflow:1    bbox = (233.7000, 19.3800)  (over psn_state)
   comment: capacity:7 usage:8 overflow:1    bbox = (162.4500, 27.3600)  (bank1 hi_rdata, lo_rdata)

A fence took its cells by instance name or by a connection to its ports.
After flat synthesis the lane FIFO's read multiplexer and pointer decode
keep no name, so about 2,250 cells of each lane were placed outside the
fence, and all 1,360 entry outputs of each lane crossed its edge. The
floorplan stage (flow/2_floorplan.tcl) now adds to a fence every
combinational cell whose inputs are all driven from inside it, until no
more join. The lane fences grow from 1,708 to 4,746 and 4,727 cells, and
from 25.9 um to 36.5 and 36.2 um tall.

Each database below was routed globally with the placer's layer
adjustments of the time and five congestion iterations, at 4 threads, so
the figures compare with run 06 and not with run 07.

=============================  ===================  =====================  ==================
Figure                         Run 05 placement     Fence change, global   Fence change,
                               (global placement)   placement              after repair
=============================  ===================  =====================  ==================
overflow (M2 / M4 / M6)        1,215 (135/255/824)  679 (79/157/442)       715 (83/286/345)
overflow, banks 0 and 1        484                  36                     33
overflow, connection state     469                  585                    637
overflow, datapath and fences  198                  12                     12
wirelength                     1,839,841 um         1,675,665 um           1,724,386 um
core_clk WNS after placement   -23.6 ps             --                     -48.4 ps
utilization after placement    54.8%                --                     54.6%
=============================  ===================  =====================  ==================

The fence and bank overflow is gone. What is left lies over the PSN state
register file, which is 8.4 um wide and 33.6 um tall with a gap of 7.9 um
above it, so only M6 crosses it there, and the cut at x = 230 um is about
91% used. The sequence and ack units hold about 4,260 um2 of cells, more
than their channel and the rows above it take at the placement density,
so part of the ack unit spills across that column. Widening the
connection-state region, or aligning its gap with the next column's, are
the floorplan changes that this points to, and neither was tried.

Soft and partial placement blockages in the bank channels were tried and
dropped: the global placer adds every placement blockage into every fence
region (GPL-0304 and GPL-0301 at the start). Fixed placeholder cells on the
rows between stacked macros, held during global placement only, made the
connection-state column worse (820 overflowed gcells) and were dropped.

core_clk setup after the placement repair fell from -23.6 to -48.4 ps,
1.4 ps past the -47 ps target, at u_reorder.u_links.free_head[0] back to
itself; the cause was not traced. The floorplan check and `signoff --early`
pass on this placement. Neither the clock tree nor the routing was run on
it.
