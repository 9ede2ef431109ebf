==================================================
r27: metal revision 1 on the released databases
==================================================

Metal revision 1 (specification, "Metal revision 1: cancellation off" and "Metal revision 1 layout change") was
made on release 1.1's routed databases of both revisions, rebuilt byte for byte from ``8c4bc5c`` (final DEFs
``0a2e3c1e...`` and ``e0740577...``, as in r24). The figures below are from ``f7b6c16``; the whole sign-offs are
in r28.

How the routing came to hold Metal4 and above
=============================================

Each step was judged by the router's own check on the spliced DEF and by the frozen comparison.

1. A branched net routed in the scratch session with its old wiring as an ordinary wire was routed anew, since
   part of that wiring lies above the top layer of Metal3: ``_0964_`` went from 141 um, partly on Metal4, to 217
   um on Metal2 and Metal3. So a net that gains pins keeps its old wiring held, and only a branch is routed.
2. With the old wiring held as special wiring of its own net, the router found no access to 19 of the pins that
   the branches were to land on (DRT-0073), because the held via covers each. The old via onto that pin then
   became an ordinary wire stub of the net for the session.
3. The router mostly landed on the stub exactly, and the splice keeps that via once. On 3 pins of the base (4 in
   the final drop, over two rounds) it put a via of its own beside the stub, which left 22 cut shorts, 19
   overlaps and 12 ties in the router's check of the first spliced DEF. The session now finds such branches and
   gives each the next old pin, and the splice drops branch segments that run along old wire of the same layer.
   The check is clean on the base; the final drop keeps one loop, which the router's check does not count.

The equivalence check caught one more fault on the way: the sampled copy's flop had taken its reset from a
register without a reset, whose ``RESET_B`` is tied high. The script now takes the reset of a register that
synthesis gave an asynchronous reset. It also names each new flop's output after the RTL register, so that the
check pairs them. The final drop's read path from ``access_address[3]`` to ``core_read_data[31]`` lost 0.18 ns to a
branch on the register's own output (+0.909 ns against +1.087 released); with the branch on a buffered copy it is
+0.954 ns.

Results
=======

============================== ========================== ==========================
Figure                         Base                       Final drop
============================== ========================== ==========================
Spares used                    32 (2 flops)               33 (2 flops)
Nets routed whole or new       55                         53
Nets branched                  27                         26
Frozen ``nets_rerouted``       82                         79
Wire added                     10.07 mm                   10.24 mm
Fill squares dropped           928 Metal2, 418 Metal3     729 Metal2, 425 Metal3
Masks changed                  Via1, Metal2, Via2, Metal3 Via1, Metal2, Via2, Metal3
Router check, wiring, antennas 0, 0, 0                    0, 1 loop, 0
Setup, ``clk`` (sign-off)      +1.744 ns                  +0.954 ns
Hold, fast corner (sign-off)   +0.061 ns                  +0.063 ns
Chains lengthened              3 and 5 (751, 752)         4 and 6 (810, 809)
============================== ========================== ==========================

Sign-off's ``equiv``, ``frozen`` (base layers, placement, pins, pin order, outline, Via3 to TopMetal1), ``slack``,
``electrical``, ``routing`` and ``antenna`` pass on both. The bench with the new cases, the bound unit checks, the
four-state run, the scan shift through every chain, the feed points, the floorplan check with the used spares and
their failing copies pass on both, and the views' abstract and pin order equal release 1.1's on the base. The
change's picture is ``doc/images/change_mr1.png``: red is added wiring, blue wiring taken away (nets that lost a pin
and were routed again), green the used spares drawn 3 um larger.

Not done: no hold cells were needed, so none of the spare inverters went to hold repair. The mutation draw of the
patched RTL holds no mutant of the change; it holds the released revisions' five survivors, and the base's draw
passed in its first check run only because the busy-term mutant was set aside (r25).
