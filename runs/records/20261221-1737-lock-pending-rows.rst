20261221-1737-lock-pending-rows
===============================

This run checked the design review's G4, that the locked pending list lets any item of level
eis_1250 be listed and nothing of level eis but 'tool:' rows. ``signoff lock`` ran in a scratch
clone of main (not kept) at about 17:37 UTC on 2026-12-21, on 503effd with ``signoff/pending``
holding one scratch row at a time.

A row of eis (``eis:slack``) failed the lock, a row of eis_1250 (``eis_1250:slack``) passed, and a
row ``eis:mutants`` with a reason starting 'tool:' passed and was noted as open as a fault of the
command. G4 holds as locked, and the committed ``signoff/pending`` stays empty.

.. code-block:: text

   fail pending: 1 pending rows are not on the locked list: eis:slack

==========================  ==========
pending row                 lock
==========================  ==========
``eis:slack``               LOCK FAIL
``eis_1250:slack``          LOCK PASS
``eis:mutants`` ('tool:')   LOCK PASS
==========================  ==========

Not checked: only the lock ran. No other check and no layout were run.
