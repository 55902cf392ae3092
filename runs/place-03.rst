Scan outputs left on their tie buffers
======================================

The scan shift simulation (``make scan-shift``) failed on every chain of the
placed database of run place-02c, with an unknown value wherever a one was
expected. The written netlist held each ``scan_out`` port twice::

   assign scan_out[0] = _00615_;
   BUFx2_ASAP7_75t_L _92013_ (.A(net2), .Y(scan_out[0]));

Synthesis ties each ``scan_out`` port low through a buffer. Stitching moved the
port to its chain but only removed tie cells, so the buffer kept driving a net
named after the port, and ``write_verilog`` joined the two. The layout itself
was not shorted, but every tool that reads the netlist sees the short.

A first fix removed the buffer when the port moved, after global placement.
``repair_design`` then crashed in ``dbNetwork::findFlatDbNet`` (signal 11),
because the timing graph still held the removed net. The buffers are now
removed right after the database is read, before any timing is built, and the
ports stay open until the chains are stitched.

==========================  ==============  ==============
Figure                      place-02c       place-03
==========================  ==============  ==============
Scan shift, 20 chains       fail (all)      pass
WNS at SS, placed (ps)      +70.8           +69.1
TNS                         0               0
Hold, ideal clocks (ps)     -4.5            -5.2
Global route overflow       0               0
WNS after global route      +116.0          +113.5
==========================  ==============  ==============

The floorplan check's synchronizer test also failed once on this run, because
repair had put a buffer between the two stages of the ``pwr_fail``
synchronizer. The check now follows up to three gates from the first stage to
the second.
