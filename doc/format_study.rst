Number format study
===================

The tile keeps each well's inverse correlation matrix P in ten 16-bit Q3.13
entries and its eight leakage coefficients in 12-bit Q1.11, and it runs one
RLS update per pulse-free sample with the rounding of the specification
(section "Tile arithmetic"). This study runs the bit-exact reference model of
one well through many updates at every k from 4 to 10. It checks whether the
coefficients reach a known leakage and whether P stays bounded and positive
semi-definite, including through a long dark period.

What was run
------------

One well is fed 20,000 pulse-free samples at each k. A sample with a pulse
leaves the record unchanged, so only pulse-free samples matter here. The
center of each window holds the known leakage of its neighbors plus Gaussian
noise of 3 counts, quantized to 12 bits. The leakage, in LSB of Q1.11, is:

=========  =========  =========  =========  =========
Channel    N0 + S0    E0 + W0    N1 + S1    E1 + W1
=========  =========  =========  =========  =========
0          61.44      40.96      20.48      12.29
1          24.58      16.38      51.20      30.72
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
coefficient, averaged over the last 5,000 updates, and its leakage. A run
converges when that bias is at most 2 LSB, which leaves at most 3 counts of
leakage at a regressor of 3000 counts. The same samples also go through
double-precision RLS with P kept symmetric, which shows what the data allows
without rounding.

The dark period follows each pulsed run at the same k: 5,000 updates with
every sample zero, then 5,000 updates with pulsed neighbors again. A second
dark run starts from P with 20000 on the diagonal, p01 = p02 = 8000 and p12 =
-8000, the matrix of the ``dark`` test case.

Run the study from the top of the repository with::

    python3 model/study.py

It takes about 35 seconds on one thread, prints one line per run and both
tables, and exits with status 1 while any run misses the tolerance or leaves
P indefinite. Use ``--updates`` and ``--dark`` to change the run lengths.

Results
-------

In the first table, Gain is the median of the largest ``|g_i|`` over the last
5,000 updates, in LSB of Q5.13. Step 7 counts the updates in which the step 7
rule skipped the division by lambda. Lowest is the smallest eigenvalue of P
over the run, in LSB of Q3.13, and Negative at is the first update that left
P indefinite. Largest is the largest diagonal entry seen.

=========  ==  =======  ==========  ======  ========  =====  ======  ========  ===========  =======  ======  ===
Neighbors  k   Bias     Float bias  Jitter  Residual  Gain   Step 7  Lowest    Negative at  Largest  Within  PSD
=========  ==  =======  ==========  ======  ========  =====  ======  ========  ===========  =======  ======  ===
pulsed     4   0.30     0.20        1.91    3.14      3512   8425    4253.9    never        32767    yes     yes
pulsed     5   0.47     0.45        1.82    3.17      2862   994     3728.5    never        32766    yes     yes
pulsed     6   0.29     0.24        1.35    3.11      1548   0       3063.2    never        20244    yes     yes
pulsed     7   0.76     0.40        1.22    3.07      762    0       1650.4    never        16643    yes     yes
pulsed     8   1.81     0.16        0.50    3.09      385    0       991.3     never        16512    yes     yes
pulsed     9   5.20     0.43        0.00    3.53      174    0       113.2     never        16512    no      yes
pulsed     10  8.44     0.41        0.00    3.82      144    0       489.9     never        16432    no      yes
steady     4   3.62     1.23        2.67    4.24      535    19560   9.7       never        32767    no      yes
steady     5   2.69     1.55        2.68    3.99      1187   17576   23.9      never        32767    no      yes
steady     6   13.52    1.64        2.33    5.13      393    18776   9.5       never        32767    no      yes
steady     7   9.52     2.54        3.74    6.63      449    17885   20.8      never        32767    no      yes
steady     8   2078.72  1.34        0.54    2492.25   19903  2116    -98302.5  2082         32766    no      no
steady     9   2078.72  1.52        0.00    3800.59   39692  0       -98302.5  593          31495    no      no
steady     10  2088.71  1.30        46.19   493.77    2892   0       -80042.7  1142         15614    no      no
=========  ==  =======  ==========  ======  ========  =====  ======  ========  ===========  =======  ======  ===

Bias, float bias and jitter (the largest standard deviation of a coefficient)
are in LSB of Q1.11. Residual is the rms of both residuals in counts, against
noise of 3 counts.

In the dark table, the first group of columns follows the converged pulsed
record, and Bias after is the bias over the last 2,500 of the 5,000 updates
with signal that follow. Drift is the largest change of a coefficient during
the dark period. The columns marked skew follow the matrix with off-diagonal
terms. PSD covers both dark runs.

==  ======  ======  =======  =====  ==========  =============  =============  ==============  ===
k   Step 7  Lowest  Largest  Drift  Bias after  Step 7 (skew)  Lowest (skew)  Largest (skew)  PSD
==  ======  ======  =======  =====  ==========  =============  =============  ==============  ===
4   5000    8214.6  31002    0      0.51        4993           4266.0         31370           yes
5   4994    8068.4  32419    0      0.61        4985           4129.0         32183           yes
6   4932    4217.1  32593    0      0.35        4969           4064.0         32585           yes
7   4771    2644.1  32727    0      1.22        4938           4031.7         32521           yes
8   4326    1297.1  32728    0      1.80        4874           4016.0         32684           yes
9   3207    141.9   32705    0      2.44        4747           4007.0         32763           yes
10  1117    543.5   32739    0      2.96        4495           4004.0         32747           yes
==  ======  ======  =======  =====  ==========  =============  =============  ==============  ===

What it shows
-------------

With pulsed neighbors and k from 4 to 8, the formats work. Every coefficient
ends within 1.8 LSB of its leakage, the residual is the 3 counts of noise, and
P stays positive definite with its smallest eigenvalue above 990 LSB. At k = 4
the ideal P reaches about 5.4, above the Q3.13 range, so the step 7 rule holds
P at the top of its range in 8425 of 20,000 updates. The coefficients still
converge.

Through the dark period P stays positive semi-definite at every k, from the
converged records and from the matrix with off-diagonal terms. The step 7
rule stops the growth of the diagonal below 32767, the coefficients do not
move, and with signal back they return within 1.8 LSB for k up to 8.

Three weaknesses show up.

Coefficient updates round to zero at k = 9 and 10. Step 8 adds
``rnd(g_i * e_c, 14)``, which is zero while ``|g_i * e_c|`` is below 8192.
With a gain of about 150 LSB, a coefficient moves only when the residual
reaches about 55 counts, so the coefficients freeze 5.2 and 8.4 LSB away from
the leakage (jitter 0) while double precision reaches 0.4 LSB. The same dead zone
leaves 2.4 and 3.0 LSB after the dark period at these k.

The range of P is too small for steady neighbors at k up to 8. The regressors
then share a large common level, and their correlation matrix has an
eigenvalue spread of about 1500 to 2400. The ideal P needs eigenvalues from
about 880 LSB up to about 1,670,000 LSB at k = 4, and up to 135,000 LSB at k
= 8, far above 32767. At k from 4 to 7 the step 7 rule skips the forgetting
in 88% to 98% of the updates, and the coefficients end 2.7 to 13.5 LSB away
from the leakage, against 1.2 to 2.5 LSB in double precision. Double
precision itself misses the tolerance at k = 7, with 2.54 LSB.

The resolution of P is too small for steady neighbors at k from 8 to 10. The
smallest eigenvalue of the ideal P, along the common level, falls to about 56
LSB at k = 8 and 12 LSB at k = 10. The rounding of the downdate in steps 5
and 6 moves the entries by up to a few LSB per update, and within 593 to 2082
updates P turns indefinite. From then on x'Px no longer measures the
information in the data, the median gain rises to 19903 and 39692 LSB at k =
8 and 9, and every coefficient runs to a range limit. The residual grows to
hundreds or thousands of counts. Double precision converges on the same
samples within 1.6 LSB.

Reciprocal accuracy
-------------------

``python3 model/test_model.py`` checks the reciprocal for every alpha from
61440 to 4259776. Against 1/m, the seed is off by up to 1.98 x 2^-8, at m =
1.0, and r is off by up to 1.09 x 2^-14, at m = 1.047. Against 1/alpha, with the dropped mantissa bits included, the
relative error of ``r * 2^-(16+n)`` is at most 1.15 x 2^-14. The specification
states 2^-8 for the seed and under 2^-14 for r, so both figures are slightly
exceeded. The error changes a gain below 14000 LSB by less than one LSB of
Q5.13, which covers the median gain of every run that converges above.
