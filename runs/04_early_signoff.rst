Early sign-off of the placed design
===================================

1. Run
------

``signoff run --early`` read the DEF of the second global placement in both
modes, with a configuration that adds to ``signoff/gdc.toml`` a mode entry
for each of ``constraints/gdc_func.sdc`` and ``constraints/gdc_shift.sdc``
and port entries for the ports that the locked limits leave out: the driver
of ``clk_ref``, ``clk_fabric``, ``rst_n`` and ``fabric_rst_n``, the load of
``isp_clk_o``, and the driver and load of the scan ports in functional mode
and of the functional ports in shift mode.

2. Finding and fix
------------------

The first run failed one item::

    FAIL  exceptions   2 of 3 items passed, 362 s
          fail paths: 4 of 25 exceptions match no path in any mode:
          set_max_delay at constraints/gdc_crossings.sdc:22, set_false_path at
          constraints/gdc_crossings.sdc:23, set_max_delay at ...:26, ...:27

These were the bounds between ``clk_core`` and ``clk_ref``. The design has no
such crossing: the PLL settings reach the reference domain from the fabric,
and lock reaches the core from the PLL pin, which has its own bound. The four
lines were removed.

The table gives both runs.

================  =================  =================
Item              First run          After the fix
================  =================  =================
lock              pass               pass
placement (taps)  pass               pass
constrained       pass               pass
exceptions        fail (4 of 25)     pass
sdc               pass               pass
verdict           FAIL               PARTIAL
time              6 min              7 min
================  =================  =================

``constrained`` notes that ``rst_n`` and ``fabric_rst_n`` are timed by their
delay bounds alone, as intended. The early run judges no slack.
