20261222-1653-reference-1.3
===========================

We built release 1.3 again to have a reference for release 1.3.1, whose layout must not change.
``make final THREADS=4`` ran on a fresh clone of ``9f91928`` with an empty build folder, from
16:53 to 16:58 UTC. The build folder was kept outside the repository, with copies of the
synthesized netlist, the scan and placed DEF, the final DEF and the final GDS.

Every file came out byte-equal to the same files of run ``20261222-1409-release-1.3-rebuild``,
whose build was still on the machine. The flow therefore repeats exactly at a pinned thread count,
and a byte comparison is a fair test of "no layout change". The GDS of this run is the reference
for the XOR of release 1.3.1.

.. code-block:: text

   eis: route: first global route overflow H 0 / V 0 / total 0
   eis: route: wiring faults 0, design rule markers 0, antenna violations 0
   eis: eco: setup WNS 67.6 ps, TNS 0.0 ps, hold WNS 8.2 ps; ... hold_buffer 3049 ...

==============================  ======================================
file                            against run 1409-release-1.3-rebuild
==============================  ======================================
synthesized netlist             byte-equal
scan DEF, placed DEF            byte-equal
final DEF, final GDS            byte-equal
==============================  ======================================

Not checked: sign-off did not run on this build (the layout is release 1.3's, signed off by run
``20261222-1409-release-1.3-rebuild``).
