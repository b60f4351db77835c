20261222-1757-rebuild-r131
==========================

The comments of the scripts, constraints and RTL were rewritten, so we rebuilt the layout to see
that no token that the tools read had changed. ``make final THREADS=8`` ran in the main working
tree at ``fd747e6`` (the code of every later 1.3.1 commit up to ``690f981``) with an empty build
folder, from 17:57 to 18:00 UTC. Before that, each rewrite had been compared by a script that
strips comments and Python docstrings and compares what is left, and by builds of its own
(placement for the layout scripts, synthesis for the RTL).

Every output is byte-equal to run ``20261222-1653-reference-1.3``. At 18:31 the constraints'
comment fix (``0ce4feb``) made synthesis and placement run again in the same folder, and both
were byte-equal again.

.. code-block:: text

   eis: route: global route after repair overflow H 0 / V 0 / total 0
   eis: eco: wiring faults 0, design rule markers 0, antenna violations 0
   eis: eco: setup WNS 67.6 ps, TNS 0.0 ps, hold WNS 8.2 ps; ... hold_buffer 3049 ...

=====================================  ================================
file                                   against run 1653-reference-1.3
=====================================  ================================
synthesized netlist                    byte-equal
scan DEF, placed DEF                   byte-equal
final DEF, final GDS                   byte-equal
final netlist, final SPEF              byte-equal
=====================================  ================================

Not checked: sign-off did not run on this build. The release run of release 1.3.1 does that.
