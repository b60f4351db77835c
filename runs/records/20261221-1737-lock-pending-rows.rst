20261221-1737-lock-pending-rows
===============================

The design review's G4: the locked pending list lets any item of level eis_1250 be listed and
nothing of level eis but 'tool:' rows.

:Run: ``signoff lock`` in a scratch clone of main (not kept), with ``signoff/pending`` holding one
   row at a time, 2026-12-21 about 17:37 UTC.
:Commit: 503effd with the scratch rows.
:Results: ``eis:slack`` (a row of eis): ``fail pending: 1 pending rows are not on the locked list:
   eis:slack``, LOCK FAIL. ``eis_1250:slack``: LOCK PASS. ``eis:mutants`` with a reason starting
   'tool:': LOCK PASS, noted as open as a fault of the command.
:Decided: G4 holds as locked; the committed ``signoff/pending`` stays empty.
