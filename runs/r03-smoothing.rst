model-1: the loop diverges with [1 2 1] smoothing
=================================================

The reference model's long convergence runs
(``python3 model/test_model.py --long``, random Gaussian bins of 64 LSB rms,
flat image 0.05 + 0.03j) were first made with the plan's [1 2 1]/4
smoothing. Short windows did not settle:

.. list-table::
   :header-rows: 1

   * - (n, s)
     - [1 2 1]/4, last quarter
     - [1 6 1]/8, last quarter
   * - (10, 4)
     - 2.45 LSB
     - 1.24 LSB
   * - (6, 4)
     - 7.07 LSB
     - 2.41 LSB
   * - (4, 6)
     - 126 LSB, above 64 from window 9,219
     - 3.81 LSB over 20,000 windows
   * - (0, 1)
     - 166 LSB from block 6
     - 69 LSB

An error that alternates from bin to bin passes [1 2 1]/4 with a gain of
0.0096, and normalizing by the pair's own noisy power biases the pair's own
tap low, so that pattern's loop gain turns negative and it grows from the
dither noise. [1 6 1]/8 passes half of it, and every setting with two or
more blocks a window settles. The change was reviewed like the plan (rows
K1 to K4 of the review table): it needs a 26-bit sum, the add has a
register stage of its own, and one-block windows are only a timing
test setting, which the specification now says. The model, the RTL and the
vectors moved to [1 6 1]/8 in commit 236625b and the coefficient-loop
commit before it.
