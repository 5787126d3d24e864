.. ==========================================================================
.. framelock_gain.rst : clock-recovery gain range and reset gains
.. ==========================================================================

=====================================
Clock-recovery gains for framelock
=====================================

1 Failure
=========

The first bench run on the complete RTL (the RTL of commit 7d32143, with
the bench that commit 511c860 then added) failed framelock_pin, framelock_stream0,
bpc_table_change and vsync_loss: no stream locked within 20 frames. The
bench read S_PHASE of stream 0 move from +165 to +161 core cycles over 27
frames while S_FILL stayed near 505 pixels, which is about 0.15 pixel times
a frame.

2 Cause
=======

The proportional term was the fill error shifted left by 20 - cfg_kp. At
the reset gain (cfg_kp 4) a fill error of 216 pixels changed the increment
by 216 x 2^16, about 3e-5 of its value, so the output followed a new depth
target over hundreds of frames, while the framelock controller moves the
target by up to 64 pixels a frame. Even cfg_kp 0 was too weak.

3 Fix
=====

The shifts are now 32 - cfg_kp for the proportional term and 24 - cfg_ki
for the integral step, and the proportional term is held to 1/64 of the
nominal increment. The reset gains were chosen in the loop's own unit check
(line buffer, clock recovery and regenerator, a 148.5 MHz source plus 30
ppm, reference near 700 pixels of depth, then outside the window, then near
300 pixels). That check was run in Verilator with three gain settings.

==========  =========  ===============================================
cfg_kp      cfg_ki     Result in the unit check
==========  =========  ===============================================
4           8          Increment swings between its limits; never locks;
                       8,443 underflow and 17 overflow events
6           10         Locks, then loses lock once on a 2-cycle error
8           12         Locks at 0 to 2 cycles, out_of_window outside the
                       window, locks again on return; check passes
==========  =========  ===============================================

A stronger loop passes on the fill's jitter from each MTP's burst of data,
so the reset gains are cfg_kp 8 and cfg_ki 12. The bench's lock runs use
short lines, where the software can choose a stronger gain, as the
specification's section 3.3 says.

4 Not yet run
=============

The bench's lock runs are rerun with the new gains in the next bench
record. The loop's stability was judged in simulation only; no analysis of
its margins against line length was made.
