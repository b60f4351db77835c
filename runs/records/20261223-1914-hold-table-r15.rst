20261223-1914-hold-table-r15
============================

We made the hold-buffer table of release 1.5's final layout with the command of the earlier tables
(``make hold-table``), on the build of the release run ``20261223-1846-release-1.5``
(``/var/cache/rel15r``) after its flow and final checks, with the output outside the repository.
The table is ``runs/hold/hold_table_r15.rst``.

The new layout has 3,120 hold buffers against release 1.3's 3,049. Data inputs take 2,425 of
them, scan inputs 346 and macro inputs 279. Worst hold slack after repair is 8.18 ps (placement
estimate) and 8.48 ps (extracted) at the 800 ps constraints, against -50.67 ps before repair.

.. code-block:: text

   hold buffers                                                     3120
   end pins served                                                  2221
   worst hold slack, all scenes, before repair (estimated), ps      -50.67
   worst hold slack, all scenes, after (estimated / extracted), ps  8.18 / 8.48

=====================================  ===========  ============
figure                                 release 1.3  release 1.5
=====================================  ===========  ============
hold buffers                           3,049        3,120
data inputs                            2,226        2,425
worst hold after repair, extracted     8.16 ps      8.48 ps
=====================================  ===========  ============

Not checked: the table times the layout with the project's constraints and parasitics, not
sign-off's, whose worst hold at FF is +8.4 ps.
