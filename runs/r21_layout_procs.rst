=================================================
r21: the layout scripts on OpenROAD's commands
=================================================

Seven options of the layout tool that OpenROAD's own commands lack were written straight into ``flow/``: the core
as a count of rows and sites, the case-port repair, the tree's skew bound, the router's time limit and check-only
run, and the two extraction options. Each now stands behind a procedure in ``tools/layout_procs.tcl`` (commit
``075060e``), which ``flow/settings.tcl`` sources in every stage, and the scripts call the procedures with the same
arguments (``281de17``). The procedures join every stage's inputs, so every stage ran again.

A clean clone of ``281de17`` built both revisions from synthesis to the final database with eight threads (about
11 minutes of CPU in all). Both final DEFs are byte for byte those of release 1.0 (runs r11, r15 and r17):

========== ====================================================================
Revision   SHA-256 of ``6_final.def`` (release 1.0 and ``281de17`` alike)
========== ====================================================================
Base       ``49826983bd1a5c8250f69e91f58d37e8fad0a69fde4ffec7810707111982a1e8``
Final drop ``0ac015652632dc319165ef9993dee605a34c79d599d6f859a9115a16d8e5cf6b``
========== ====================================================================

So timing, routing and sign-off are unchanged by the move. No option was replaced by a different OpenROAD command,
and none of the other stages' outputs was compared.
