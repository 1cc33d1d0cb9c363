Sustained runs on ECO 1
=======================

1. Run
------

ECO 1 changes the core event logic of ``isp_rx`` and the ``EVENT`` bits of ``ahb_regs`` and leaves the slot and
drain logic as it was, but ``make bench-sustained`` had not been run on its sources. It was run at commit 7f61eb5 on
the patched copy that ``make eco-source`` writes, at the 1.06 GHz of the block::

    make bench-sustained RTL_FILES="<build/gdc_eco1/src/ and each RTL file of design.json>" \
      BENCH_DIR=build/gdc_eco1/src/tb TESTS_DIR=build/gdc_eco1/src/tests \
      CHECKS=build/gdc_eco1/checks/sustained SUSTAINED_JOBS=6

The 1,072 runs took 16 minutes with 6 jobs and the target exited non-zero, as it does on the frozen RTL. Every run
passed except the 283 back-to-back runs of frames of changing size, the listed miss of ``signoff/pending``::

    sustained_plus2.short_between_2048.combined: throughput_mpix_s 3338 ready_drops 33759 ... BENCH FAIL
    sustained_plus2.short_between_2048.combined.wait: throughput_mpix_s 4240 ready_drops 0
        size_change_wait_cycles 22465 frame_change_spare_cycles 484 row_spare_cycles 355

``make eco-bench-sustained`` now runs the same target on the revision's sources.

2. Against the frozen RTL
-------------------------

The run of record 33 (commit c00e2bc) left its logs in ``build/gdc/checks``. The RTL, benches and tests have not
changed since, and its job list is the same as this run's, line for line. Each of the 1,072 logs of ECO 1 is
byte for byte the log of the same run on the frozen RTL, so every run has the same outcome and the same figures.
The main figures are listed below.

===================================================  ============================  ============================
Runs                                                 Frozen RTL (record 33)        ECO 1
===================================================  ============================  ============================
Frames of one size, 369 runs                         369 pass                      369 pass
Fewest spare cycles, frame change and row            1 and 3                       1 and 3
``wide_after_narrow``, back to back, 174 runs        109 stall, worst -182 /       109 stall, worst -182 /
                                                     -7,711                        -7,711
``short_between_narrow``, back to back, 174 runs     174 stall, worst -6,393 /     174 stall, worst -6,393 /
                                                     -18,753                       -18,753
Lowest throughput, back to back                      3,245 Mpixel/s                3,245 Mpixel/s
Held frames of changing size, 348 runs               348 pass, fewest 34 / 17      348 pass, fewest 34 / 17
Longest hold                                         22,465 core cycles            22,465 core cycles
Limit, bound and past-the-set runs, 7                stall as expected, pass       stall as expected, pass
Runs failed                                          283 of 1,072                  283 of 1,072
===================================================  ============================  ============================

The runs of one size are those of the 61 widths and the three runs of 2,048-pixel frames of the target. The fewest
spare cycles at a frame change within one size are those of 1,856 pixels at -2 degrees with the fabric set of the
interface document, and within a frame those of 332 pixels at +2 degrees with that set. The lowest
back-to-back throughput is that of ``short_between_1792`` at -2 degrees with the same set.

3. Not checked
--------------

The frozen RTL was not run again. The comparison rests on the logs of record 33, whose sources are those of the
frozen RTL today. The runs simulate the RTL, not the netlist or the layout of ECO 1. They show that the revision
keeps the throughput of release 1.3, and test nothing of the event toggles, which the event runs of ``make
eco-bench`` cover.
