20261222-1803-ci-clean-clone
==========================  ==========================  ==========================
check                       ``690f981``                 after ``0ce4feb``
==========================  ==========================  ==========================
early exceptions (eis)      FAIL, 2 of 18 unreasoned    PASS
early run of ``eis_1250``   not run                     PARTIAL, 5 passed
==========================  ==========================  ==========================

Not checked: CI was not run again on a clean clone at ``0ce4feb``. It runs on the final commit.
