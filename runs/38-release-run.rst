Release run of the repaired layout
==================================

Run: ``make signoff SIGNOFF_FLAGS=--release SIGNOFF_JOBS=12`` in a clean clone of commit
f18a6e3, which holds the records of runs/37, on an empty build folder. It took 56 minutes:
the flow to GDS 7, ``make checks`` 2, the whole sign-off run of ``signoff/vercelli_sqrd.toml``
(1.125 GHz) 19, that of ``signoff/vercelli_sqrd_1200.toml`` (1.2 GHz) 21, and ``make
handoff`` 7.

::

    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS vercelli_sqrd: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS vercelli_sqrd_1200: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

Every figure equals the record run's: setup +1.761 ps at 1.2 GHz and +21.761 ps at
1.125 GHz, hold +9.793 ps, 15,743.95 um^2 of standard cells, power 58.37 and 54.83 mW,
VDD_SW drop 2.39% and 2.24%. The flow from an empty folder gave the same layout as
runs/37. ``make checks`` passed, and the hand-off's nine Liberty views agree with the router
within 1.04 ps and across grades within 0.06 fs.

The lock check is not applicable in the release run, as its line says; the record run of
runs/37 passed it.
