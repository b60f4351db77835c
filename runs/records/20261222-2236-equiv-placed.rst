20261222-2236-equiv-placed
==========================

We proved the placed netlist equal to the RTL before wiring the proof into CI. The netlist was
written from the placement database of a build of release 1.3.1's flow (``flow/place_netlist.tcl``,
taps left out), and ``tools/equiv.sh`` ran on it with the word ``scan`` from 22:36:55 UTC, with the
synthesis hints of the same build. The placed DEF is byte-equal to that of the clean-clone runs
that followed (SHA-256 starting ``7c04964f``), and so is the netlist (``a7f933c4``).

The proof passed in 23 s. The planted fault of ``make equiv-fault``, an AND2x2 made an OR2x2 (the
first in the netlist, ``_055079_``), then ran from 22:38:01 and gave no answer: eqcheck paired no
registers across the fault and saw no port differ, and stopped INCONCLUSIVE with exit 2 after
14 min 47 s, where the bad case needs exit 1. We planted the fault at a port instead: the buffer
that drives ``m_axi_arvalid`` made an inverter. eqcheck found the difference in 72 s by hand
(22:55) and in 74 s through the fault word of ``tools/equiv.sh`` (22:57), and the fault word now
plants that inverter.

.. code-block:: text

   eqcheck build/flow/place/place.v: exit 0: EQUIVALENT (exit 0): the Lean checker accepted ...
   Verdict: INCONCLUSIVE (exit 2): no-proof no relation between the registers was found; ...
   eqcheck build/flow/place/place.v: exit 1: NOT-EQUIVALENT (exit 1)

============================================  ==================  =========
netlist                                       verdict             time
============================================  ==================  =========
placed netlist                                EQUIVALENT (0)      23 s
placed, AND2x2 ``_055079_`` made OR2x2        INCONCLUSIVE (2)    14 m 47 s
placed, buffer of ``m_axi_arvalid`` inverted  NOT-EQUIVALENT (1)  74 s
============================================  ==================  =========

Not checked: the proof runs in functional mode (``scan_en`` at 0, scan outputs removed), as for
the hand-off netlist.
