20261221-0828-signoff-sad12-whole-2
===================================

Second whole sign-off, 12 SAD columns.

:Run: ``signoff run signoff/eis.toml -j 8 --out build/signoff/full2`` (the command as the
   integration notes, section 7.4, give it), 08:28 to 09:00 UTC, without ``--record``, on the
   layout of the RTL of 08:23 UTC at 12 SAD columns (50,271 logic cells).
:Commit: 85edfb0: the 48 source files hashed in its report equal that commit's (85edfb0 is dated
   08:42 UTC, while the run went on).
:Results: - Verdict FAIL, in coverage: ``run test=reset_alone of eis_tb does not pass: BENCH FAIL
     apb_prdata 0x45495301 outside the access cycles of a read``; and record: ``runs/signoff.csv
     has no row for eis: run once with --record, and commit it``. Every other group passes (bench
     and gatesim among them) or has no item.
   - Setup slack 28.9 ps (func, SS), hold slack 5.3 ps (FF), every mode and corner at least 0;
     DRC deck 0 violations (92 of 459 windows; 56,782 markers in 16 rules that stock blocks also
     break, not judged); router violations 0; static IR drop 1.42%; power 93.71 mW; 57,026 placed
     cells; die 43,525.2 um2, core 41,693.5 um2, cell area 9,341.4 um2.
   - Source: log of the earlier build, ``signoff/full2/report.json``, written 09:00 UTC.
     Overflow: not kept.
:Decided: The integration notes, section 7.4 (committed at 0cb4d2d), take the macros' Liberty
   power at the workload from this run (its ``power/instances.tsv``), against which the
   ``[power] macro_mw`` of each macro type is set. The record does not say what was done for the
   coverage failure; the next whole sign-off (``20261221-0932-signoff-e99fd89``) passes coverage,
   with the RTL of 0cb4d2d and the bench of b5e2e42.
