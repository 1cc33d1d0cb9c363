Reset crossing through the scan bypass
======================================

1. Cause
--------

Each reset synchronizer passes the raw reset port to its domain in test mode
(``rst_n = test_mode ? arst_n : stage2``). Synthesis mapped that multiplexer
with its consensus term (the port and the synchronizer output both low), so
with ``scan_mode`` low the raw ports ``rst_n`` and ``fabric_rst_n`` still reached
the reset logic of the registers. Sign-off's ``crossings`` check passed only on
a ``scheme = "other"`` entry, whose reason it prints as not verified. The
sign-off timing reports of record 18 showed such paths, for example from
``rst_n`` through 22 cells to ``u_tile_ctrl.step_enable_q[0]``.

2. Fix
------

The bypass is now one inverter and one AND-OR cell of the kit, instantiated
inside ``reset_sync`` and kept by synthesis (commits 67028b7 and a0736c4). With
``scan_mode`` held low by the mode's case analysis, the port's input of the
AND-OR cell is blocked, so the raw reset reaches only the synchronizer
stages. The ``other`` entry was removed from ``signoff/gdc.toml``.

3. Results
----------

Sign-off's ``crossings`` and ``equiv`` checks were run alone on the
configuration without the ``other`` entry.

===========================  ===========================================  ==============
Layout                       ``crossings``                                ``equiv``
===========================  ===========================================  ==============
Record 18 layout (old RTL)   failed, 2,423 unlisted crossings from the    not run
                             reset ports
Layout of commit a0736c4     passed, 11 of 11                             passed, 6 of 6
===========================  ===========================================  ==============

The whole sign-off runs after this change passed ``crossings`` as well
(records 26 and 27). A proof with the equivalence tool that the term was
redundant with ``scan_mode`` low, which the old mapping would have needed,
was not made, since the term no longer exists. Mutation testing drew one new survivor here, ``test_mode`` stuck at 0
at the inverter, which changes nothing while the synchronizer's stages are
cleared asynchronously by the same port (verification document, section 5).
