==============================================
bench-rtl1: output buffer overflow at 4 paths
==============================================

The first run of the testbench on the integrated RTL passed 10 of 11 runs. ``+test=overflow``
stopped on the channel's own assertion ``out_room_check`` at 58,870 ns (ch1), and
``+test=stop_restart`` hit it on seeds 11 to 24.

At four paths a sample period is 12 core cycles (85.7 ns), shorter than one cycle of a
10 MHz converter clock. A backlog in the input buffer, left by a gate, then moved into the
output buffer faster than the converter side drained it, and a later clock stop with two
samples still in flight overflowed it. The assertion's premise held at six paths only.

The fix counts the samples between their start and their push on the core side, and a
sample period starts only while the output buffer can take every sample in flight. After
it, the signoff bench passed 12 of 12 runs. A deeper buffer in a scratch copy also passed,
which showed that nothing else was hidden behind the stop.
