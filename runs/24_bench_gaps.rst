Bench gaps: the frame cut in its first row and the surviving mutants
====================================================================

1. Frame cut within its first row
---------------------------------

The outcome of a frame that the next ``s_axis_tuser`` cuts within its first
row, before its settings switch, was not specified, and the ``tile_ctrl``
branch that it takes was the one that the bench did not reach (99.85% of
branches). Simulation showed the outcome: a frame cut before its switch is
dropped, not written and not counted, and the next frame uses the set that
the dropped frame held; a frame cut after its switch is written whole as
fill and counted. ``STREAM_ERROR`` is set in both cases. The interface
document and the reference model (``cut_frame_dropped``) now state it, and the
``settings`` run checks both cases. Branch coverage rose to 100% (663 of 663
branches, 1,524 of 1,524 lines) with the one exclusion of the pass cursor's
default arm. Inverting ``cut_frame_dropped`` in the model made ``settings``
fail.

2. Surviving mutants
--------------------

===================================================  ===========  ===========
Figure                                               Before       After
===================================================  ===========  ===========
Mutants caught, all modules (bar 85% of 30)          27 of 30     29 of 30
Mutants caught, control logic (bar 70% of 20)        17 of 20     18 of 20
===================================================  ===========  ===========

The SRAM model now reports its clock edges and enable pins to the bench
(``sram_observe_pkg``): the ``idle`` run checks that no macro is clocked or
enabled in its idle window, and every run checks that the four banks read
the same number of words. The extra bench ``clock_gate_tb`` counts the edges
of the root clock gates and checks each one off in the idle window and on
while a frame streams. These caught the line-buffer read enable stuck high,
the table clock hold stuck high and one bank's read decode stuck high. The
release request kept over reset, the send priority by slope sign and the
free-slot pointer of one column survive, with the reasons of the
verification document (section 5); a run at -2 degrees cannot catch the send
priority, whose term is 0 there. The figures above are those of sign-off's
mutant check on the RTL before the changes of records 21 to 23; the whole
sign-off run on the final RTL gives the figures that stand.
