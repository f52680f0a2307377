Hold buffers of release 1.0 by class
====================================

Release 1.0 places 13,516 hold buffers in 77,510 cells. Before any change
to the chains or the repair, ``make hold-classes`` counted them on a build
of 1.0 (a clean checkout of ed65642, ``7_eco`` with the parasitics of the
router's own extraction). The script follows each buffer to the endpoint
of the worst hold path through it, and classes the endpoint:

* a scan input whose launch flop sits on the same clock leaf (the net on
  both clock pins is the same), on another leaf behind the same clock gate,
  or behind another gate (the ungated tree counts as one gate),
* a scan input driven from ``scan_in``,
* a D pin whose worst hold path starts at an input port, or at a register,
* a macro input, a clock-gate enable, or an output port.

For every scan link the skew is the capture flop's clock arrival at FF
minus the launch flop's, so a positive skew takes hold slack away.

Result
------

::

   class                          buffers endpoints    links   FF skew min / median / 95% / max, ps
   scan link, one leaf               4315      4302     8752     -2.9 /   -0.0 /    0.5 /    2.9
   scan link, leaves of one gate     3085      2868     4408    -12.1 /    0.0 /    3.6 /   11.9
   scan link, across gates           1384       743      905    -12.8 /   -0.1 /    9.9 /   11.8
   scan-in port                        36        14       16
   D pins from ports                  524       181        -
   D pins between registers           896       790        -
   macro pins                        3264       985        -
   clock gate enables                   0         0        -
   output ports                        12        12        -
   13516 hold buffers in 7_eco

Reading
-------

Scan links take 8,784 of the buffers (65%), macro pins 3,264 (3.3 for each
of 985 pins) and D pins 1,420. The placement stitch already keeps 8,752 of
the 14,061 links inside one leaf, and those links see at most 2.9 ps of
skew, yet half of them carry a buffer. Skew alone therefore explains only
the 4,408 links between leaves of one gate (95% within 3.6 ps, up to
12 ps) and the 905 links across gates (95% within 9.9 ps).

Three further probes on the same database and on the first trial of the
new order found the rest:

* The router's hold repair also pads ends that meet the margin narrowly.
  On a routed trial database, a scan-input pass at a 19 ps margin inserted
  1,592 buffers, though only 5 of its 2,514 scan inputs under 22 ps were
  below 19 ps. Most of the buffers on one-leaf links are such padding.
* 2,029 flops of 1.0 are LVT and 181 SLVT, and an LVT flop's clock-to-QN
  at FF is about 7 ps shorter than an RVT one's. 1,821 of the LVT flops
  have over 100 ps of setup slack on every path that they launch. In the
  first trial of the new order, a one-leaf link from an LVT flop held
  18.2 ps at the median on estimated wires, against 23.4 ps from an RVT
  flop.
* A macro input must hold 50 ps after the macro clock (its typical view,
  at every corner), against about 40 ps of clock-to-QN and wire, so with
  the 10 ps uncertainty and the 25 ps margin a pin needs about 45 ps of
  added delay, which the repair built from three or four ``BUFx2`` and
  ``BUFx4``.

The fix that follows from this is to order the chains along the tree, to
repair only the ends under the margin, to give the slack-rich flops the
regular Vt, and to let a macro pin take one delay cell. The trials and the
result are in ``release-1.1``.
