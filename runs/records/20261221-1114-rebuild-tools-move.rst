20261221-1114-rebuild-tools-move
================================

The flow was rebuilt after the tool commands were moved into ``tools/`` and again after the
header blocks were taken out of every file. ``make final THREADS=6`` ran from an empty build
folder at f2c0ad1 (done 11:15 UTC), and ``make synth`` and ``make final`` ran again at 585d5c0
(done 11:34 UTC). ``make bench``, ``make equiv``, ``make equiv-fault``, ``make scan-flush`` and
``make backend-checks`` ran on the same builds.

The move into ``tools/`` and the header changes change no result. At both commits
``build/flow/synth/eis_top.v``, ``build/flow/place/place.def`` and
``build/backend/final/eis_top.def`` are byte-identical to those of
``20261221-1108-rebuild-5880c70`` (SHA-1 compared for this record, the other stage files compared
by ``cmp`` in the same build).

The ECO stage gave setup WNS 43.0 ps, TNS 0.0 ps and hold WNS 5.8 ps, with 2,835 hold buffers and
no design rule marker (the runs' logs). All 12 bench runs passed, the synthesised netlist was
equal to the RTL, the planted fault was found and all 9 scan chains flushed.

Not checked: the record gives no sign-off of these builds, and the overflow is not kept.
