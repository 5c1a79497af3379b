Number format study
===================

The tile keeps each well's inverse correlation matrix P in ten 16-bit Q3.13
entries and its eight leakage coefficients in 12-bit Q-1.13, with a step of
2^-13 and a range of -0.25 to just under 0.25. It runs one RLS update per
pulse-free sample with the rounding of the specification (section "Tile
arithmetic"): the prediction drops 13 fraction bits, step 7 raises every
diagonal entry to at least zero and adds 2 up to 32767, and step 8 adds
``rnd(g_i * e_c, 12)`` to each coefficient. This study runs the bit-exact
reference model of one well through many updates at every k from 4 to 10. It
checks whether the coefficients reach a known leakage and whether P stays
positive semi-definite, including through a long dark period.

The present formats replace two weaker ones. An earlier run of this study,
with coefficients in Q1.11 and no diagonal load in step 7, found that the
coefficient update ``rnd(g_i * e_c, 14)`` rounded to zero at k = 9 and 10, so
the coefficients froze 5.2 and 8.4 LSB of Q1.11 (21 and 34 LSB of the present
step) away from the leakage while double precision reached 0.4 LSB of Q1.11.
It also
found that steady neighbors turned P indefinite at k = 8 to 10 within 593 to
2082 updates, after which the gain ran away, every coefficient went to a range
limit and the residual grew to between 490 and 3800 counts rms.

What was run
------------

One well is fed 20,000 pulse-free samples at each k. A sample with a pulse
leaves the record unchanged, so only pulse-free samples matter here. The
center of each window holds the known leakage of its neighbors plus Gaussian
noise of 3 counts, quantized to 12 bits. The leakage, in LSB of Q-1.13, is:

=========  =========  =========  =========  =========
Channel    N0 + S0    E0 + W0    N1 + S1    E1 + W1
=========  =========  =========  =========  =========
0          245.76     163.84     81.92      49.15
1          98.30      65.54      204.80     122.88
=========  =========  =========  =========  =========

The neighbors come in two kinds:

- Pulsed neighbors are dark except that each carries, in 30% of the samples,
  a pulse of 200 to 1500 counts in one channel, with noise of 3 counts. This
  is the normal sequencing case.
- Steady neighbors hold a level of 200 to 1500 counts in each channel and
  fluctuate by 10% rms around it. This is a bright background or a baseline
  offset, and its regressors share a large common level.

Each run starts from P = 2.0 times the identity (16384 on the diagonal) and
all coefficients at zero. The bias is the largest difference between a
coefficient, averaged over the last quarter of the run (5,000 updates), and
its leakage. The same samples also go through double-precision RLS with P
kept symmetric and without the diagonal load, which shows what the data
allows without rounding.

A run passes when P stays positive semi-definite throughout and its bias
meets one of two limits:

- The tolerance of 4 LSB (2^-11). A coefficient that far off leaves at most 1
  count, a third of the noise, at a regressor of 2047 counts, which is one
  neighbor at full scale.
- The bias of double precision on the same samples plus a margin of 1 LSB.
  This admits a run in which the data, not the formats, limits the estimate.

The study also reports the leakage left, which is the rms over the last
quarter of ``(w - leakage) . x`` for the coefficients used in each
prediction, in counts. It is the part of the residual that the formats and
the estimate add to the noise.

The dark period follows each pulsed run at the same k: 5,000 updates with
every sample zero, then 5,000 updates with pulsed neighbors again. A second
dark run starts from P with 20000 on the diagonal, p01 = p02 = 8000 and p12 =
-8000, the matrix of the ``dark`` test case.

Run the study from the top of the repository with::

    python3 model/study.py

It takes about 35 seconds on one thread, prints one line per run and both
tables, and exits with status 1 while any run fails the bias rule or leaves P
indefinite. Use ``--updates`` and ``--dark`` to change the run lengths and
``--seed`` to draw other samples. The runs reported here are the default run,
the default length with ``--seed 1``, ``2`` and ``3``, and 200,000 updates
(``--updates 200000``, bias over the last 50,000) with seeds 0 and 1, which
take about five minutes each.

Results
-------

The default run exits with status 1, because steady neighbors at k = 6 fail
the bias rule. The other 13 runs of its first table meet the rule, and P
stays positive semi-definite in every run.

In the first table, Left is the leakage left in counts. Gain is the median of
the largest ``|g_i|`` over the last 5,000 updates, in LSB of Q5.13. Step 7
counts the updates in which the step 7 rule skipped the division by lambda.
Lowest is the smallest eigenvalue of P over the run, in LSB of Q3.13, and
Negative at is the first update that left P indefinite. Largest is the
largest diagonal entry seen. Bias rule names the limit that the run meets.

=========  ==  ====  ==========  ======  ========  ====  ====  ======  ======  ===========  =======  =========  ===
Neighbors  k   Bias  Float bias  Jitter  Residual  Left  Gain  Step 7  Lowest  Negative at  Largest  Bias rule  PSD
=========  ==  ====  ==========  ======  ========  ====  ====  ======  ======  ===========  =======  =========  ===
pulsed     4   0.88  0.81        7.33    3.13      0.89  3523  8450    4283.5  never        32767    tolerance  yes
pulsed     5   1.89  1.81        6.97    3.16      0.75  2864  1013    3790.0  never        32767    tolerance  yes
pulsed     6   0.94  0.95        4.80    3.09      0.58  1574  0       3138.6  never        20728    tolerance  yes
pulsed     7   1.88  1.62        3.73    3.05      0.45  812   0       1802.9  never        16647    tolerance  yes
pulsed     8   1.14  0.63        2.98    3.06      0.35  471   0       1281.9  never        16516    tolerance  yes
pulsed     9   2.90  1.72        2.67    3.00      0.33  318   0       944.2   never        16520    tolerance  yes
pulsed     10  2.17  1.65        2.27    3.03      0.26  247   0       822.5   never        16438    tolerance  yes
steady     4   5.32  4.91        9.27    3.07      0.49  565   19580   162.7   never        32767    double     yes
steady     5   4.37  6.19        9.60    3.10      0.74  1182  17625   149.1   never        32767    double     yes
steady     6   9.86  6.54        12.76   3.10      0.51  429   18859   134.2   never        32767    no         yes
steady     7   7.92  10.15       8.10    3.04      0.48  469   18040   185.6   never        32767    double     yes
steady     8   3.61  5.35        7.86    3.08      0.47  451   14993   167.8   never        32767    tolerance  yes
steady     9   5.60  6.08        8.47    3.08      0.58  725   190     162.1   never        32767    double     yes
steady     10  6.07  5.21        6.09    3.04      0.50  436   0       133.3   never        17768    double     yes
=========  ==  ====  ==========  ======  ========  ====  ====  ======  ======  ===========  =======  =========  ===

Bias, float bias and jitter (the largest standard deviation of a coefficient)
are in LSB of Q-1.13. Residual is the rms of both residuals in counts, against
noise of 3 counts.

In the dark table, the first group of columns follows the converged pulsed
record, and Bias after is the bias over the last 2,500 of the 5,000 updates
with signal that follow. Drift is the largest change of a coefficient during
the dark period. The columns marked skew follow the matrix with off-diagonal
terms. PSD covers both dark runs.

==  ======  ======  =======  =====  ==========  =============  =============  ==============  ===
k   Step 7  Lowest  Largest  Drift  Bias after  Step 7 (skew)  Lowest (skew)  Largest (skew)  PSD
==  ======  ======  =======  =====  ==========  =============  =============  ==============  ===
4   5000    8524.6  32767    0      2.10        4993           4268.0         32767           yes
5   4994    8141.1  32767    0      1.86        4985           4131.0         32767           yes
6   4934    4327.2  32767    0      1.46        4969           4066.0         32767           yes
7   4784    2936.1  32767    0      2.19        4938           4033.7         32767           yes
8   4413    1615.1  32767    0      2.54        4876           4018.0         32767           yes
9   3727    1127.6  32767    0      1.96        4757           4009.0         32767           yes
10  2605    963.8   32767    0      1.85        4533           4006.0         32767           yes
==  ======  ======  =======  =====  ==========  =============  =============  ==============  ===

The steady runs were repeated with three other sets of samples. The table
gives the bias with the double-precision bias in parentheses, both in LSB of
Q-1.13. A run marked with an asterisk fails the bias rule.

==  ==============  ===============  ===============  ===============
k   Seed 0          Seed 1           Seed 2           Seed 3
==  ==============  ===============  ===============  ===============
4   5.32 (4.91)     5.63 (11.54)     3.58 (4.86)      5.64 (9.63)
5   4.37 (6.19)     6.90 (5.63) *    6.97 (4.02) *    4.43 (2.17) *
6   9.86 (6.54) *   8.23 (10.77)     6.57 (5.20) *    14.40 (12.70) *
7   7.92 (10.15)    7.67 (1.93) *    12.31 (9.51) *   4.56 (3.86)
8   3.61 (5.35)     5.16 (5.82)      6.13 (5.49)      4.51 (5.33)
9   5.60 (6.08)     6.70 (4.50) *    4.15 (3.26)      5.21 (2.02) *
10  6.07 (5.21)     14.60 (10.54) *  3.73 (3.82)      3.65 (3.04)
==  ==============  ===============  ===============  ===============

Over the four sets, every pulsed run meets the tolerance, with biases of 0.64
to 2.90 LSB, at most 1.27 LSB above double precision, residuals of 3.00 to
3.16 counts and 0.25 to 0.89 counts of leakage left. The steady runs leave
0.44 to 0.74 counts of leakage and residuals of 3.04 to 3.13 counts, and 11
of the 28 fail the bias rule.

The long runs average the coefficients over 50,000 updates. Every one of them
meets the tolerance and keeps P positive semi-definite.

==  =============  =============  =============  =============
k   Pulsed seed 0  Pulsed seed 1  Steady seed 0  Steady seed 1
==  =============  =============  =============  =============
4   0.39 (0.44)    0.43 (0.41)    3.29 (3.00)    3.49 (2.86)
5   0.34 (0.29)    0.41 (0.40)    1.78 (1.50)    1.83 (3.91)
6   0.35 (0.32)    0.42 (0.48)    3.54 (1.40)    2.29 (2.01)
7   0.44 (0.26)    0.53 (0.41)    2.14 (2.96)    3.49 (1.69)
8   0.36 (0.33)    0.34 (0.14)    1.51 (1.72)    2.46 (1.99)
9   0.45 (0.50)    0.40 (0.17)    1.16 (1.32)    1.05 (1.26)
10  0.83 (0.19)    0.85 (0.39)    2.36 (1.94)    3.66 (1.61)
==  =============  =============  =============  =============

What it shows
-------------

With pulsed neighbors the formats work at every k from 4 to 10. The
coefficients keep moving at k = 9 and 10, with a jitter of 1.9 to 3.0 LSB
where the Q1.11 coefficients froze, and they end within 2.9 LSB of the
leakage in 20,000 updates and within 0.85 LSB in 200,000. The residual is the
3 counts of noise. At k = 4 the ideal P exceeds the Q3.13 range, so the step
7 rule holds P at the top of its range in about 42% of the updates, and the
coefficients still converge.

P stays positive semi-definite in every run. With steady neighbors its
smallest eigenvalue settles at 93 to 205 LSB, held up by the diagonal load,
where the Q1.11 run without the load fell below zero at k = 8 to 10. The
model self-checks (``python3 model/test_model.py``) show the same on 8,000
updates of steady neighbors: with the load P never turns indefinite at k = 8,
9 and 10, and without it P turns indefinite after 3743, 2311 and 953 updates.

Through the dark period P stays positive semi-definite at every k, from the
converged records and from the matrix with off-diagonal terms. The step 7
rule stops the growth of the diagonal at 32767, the coefficients do not move,
and with signal back they return within 0.9 to 3.3 LSB of the leakage over
the four sets of samples.

With steady neighbors the coefficients reach the leakage only along the
common level of the regressors. The leakage left at the regressors of the run
is at most 0.74 counts, but single coefficients end 3.6 to 14.6 LSB away from
the leakage after 20,000 updates, and double precision on the same samples
ends 1.9 to 12.7 LSB away. The largest of these biases would leave 3.6 counts
at a regressor of 2047 counts, if a neighbor later moved that far from its
steady level.
Over the 28 steady runs the fixed-point bias exceeds the double-precision bias
by 0.5 LSB on average, with a standard deviation of 2.5 LSB and extremes of
-5.9 and +5.7 LSB. The 1 LSB margin is therefore smaller than the scatter
between two estimators of a poorly excited direction, and the misses of the
bias rule at this length do not single out the formats. Averaged over 50,000
updates, the steady runs of seeds 0 and 1 end within 3.7 LSB, inside the
tolerance.

Remaining weaknesses
--------------------

The range of P is too small for steady neighbors at small k. Their ideal P
needs eigenvalues far above 32767, so the step 7 rule skips the division by
lambda in 75% to 98% of the updates at k = 4 to 8 in the default run, and in
58% at k = 10 for one of the long runs. P then forgets more slowly than k
sets, so a change of leakage would be tracked more slowly. This study holds
the leakage constant and does not measure that tracking.

The diagonal load puts a floor under the eigenvalues of P. With steady
neighbors the smallest eigenvalue sits at 93 to 205 LSB, where the ideal P
has about 56 LSB at k = 8 and 12 LSB at k = 10 (earlier run). The gain along
the common level is therefore higher than the forgetting factor alone would
give. The steady runs show a jitter of 5 to 13 LSB against 2 to 8 LSB with
pulsed neighbors, while the leakage left stays below 0.75 counts. The study
does not separate the share of the load in that jitter.

The bleed from the well's own other channel has no regressor. The four
regressors hold only the neighbors, so the 4% of a well's own signal that the
synthetic sensor bleeds into its other channel stays in the output: 44 to 76
counts for pulses of 1100 to 1900 counts. The update runs only on pulse-free
wells, whose own signal is dark, so the bleed does not bias the coefficients
in the pulsed case. The study's centers carry no signal of their own, so it
does not measure the bleed of a well with a steady signal.

At 20,000 updates the study cannot judge steady neighbors by the bias rule,
as shown above, so its default run fails on steady neighbors at k = 6 and
three other sample sets fail on 3 or 4 of their 7 steady runs. The runs of
200,000 updates pass.

Reciprocal accuracy
-------------------

``python3 model/test_model.py`` checks the reciprocal for every alpha from
61440 to 4259776. Against 1/m, the seed is off by up to 1.98 x 2^-8, at m =
1.0, and r is off by up to 1.09 x 2^-14, at m = 1.047. Against 1/alpha, with
the dropped mantissa bits included, the relative error of ``r * 2^-(16+n)`` is
at most 1.15 x 2^-14. The specification states 2^-8 for the seed and under
2^-14 for r, so both figures are slightly exceeded. The error changes a gain
below 14000 LSB by less than one LSB of Q5.13, which covers the median gain
of every run above.
