20261221-1114-rebuild-tools-move
================================

The flow rebuilt after the tool commands were moved into ``tools/``, and again after the header
blocks were taken out of every file: the same netlist and layout.

:Run: ``make final THREADS=6`` from an empty build folder at f2c0ad1 (done 11:15 UTC), and
   ``make synth`` and ``make final`` again at 585d5c0 (done 11:34 UTC); ``make bench``,
   ``make equiv``, ``make equiv-fault``, ``make scan-flush`` and ``make backend-checks`` on the
   same builds.
:Commit: f2c0ad1 and 585d5c0.
:Results: - ``build/flow/synth/eis_top.v``, ``build/flow/place/place.def`` and
     ``build/backend/final/eis_top.def`` are byte-identical to those of
     ``20261221-1108-rebuild-5880c70`` at both commits (SHA-1 compared for this record; the other
     stage files were compared by ``cmp`` in the same build).
   - ECO stage: setup WNS 43.0 ps, TNS 0.0 ps, hold WNS 5.8 ps, 2,835 hold buffers, design rule
     markers 0 (the runs' logs).
   - Bench: 12 of 12 runs pass; equivalence of the synthesised netlist: equal; the planted fault:
     found; scan flush: 9 chains pass.
:Decided: The move into ``tools/`` and the header changes change no result.
