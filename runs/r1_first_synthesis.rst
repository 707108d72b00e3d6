.. ---------------------------------------------------------------------------
.. r1_first_synthesis.rst  First synthesis and the FFT length
.. ---------------------------------------------------------------------------

#######################################
R1 First synthesis and the FFT length
#######################################

The full RTL was synthesized for area at the slow corner, once with
``FFT_POINTS`` = 256 and once with 128, with the same options and every
register kept. The FFT length was then chosen from the two counts.

The counts of both syntheses are given below.

=============  =======  =========  ==============  ==============
FFT_POINTS     cells    registers  area um2        SRAM macros
=============  =======  =========  ==============  ==============
256            51,340   7,313      1,418,051       8
128            49,450   7,153      1,295,614       7
=============  =======  =========  ==============  ==============

Both counts lie far above the planned 32,000 cells, and the shorter FFT
saves only 1,890 cells (3.7%). The size is set by the multipliers, not by
the FFT length. The FFT alone synthesizes to 20,160 cells at 256 points and
18,198 at 128, of which about 14,100 are the twelve 16 x 16 real multipliers
of the three twiddle rotations. The normalizer's 48 x 16 multiplier (about
3,000 cells) and the wind fit's two multipliers and two dividers (10,293
cells for the unit) are the same at either length. At 128 points the longest
feedback delay is 64 words, so ``u_fft_d128`` would hold nothing and the
block would lose one of its eight macros.

``FFT_POINTS`` therefore stays at 256. The planned size of about 32,000
cells is missed by 60% at either length. This is listed as open in
``signoff/pending`` under the key ``size_estimate``. The sign-off limit of
64,000 cells is met.

The synthesized count with the functional constraints, as the flow runs
it, is 52,447 cells with 7,474 registers (run R2).
