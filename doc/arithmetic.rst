.. ==========================================================================
.. arithmetic.rst : bit-exact arithmetic of the detector and the fit
.. ==========================================================================

====================================
Localizer arithmetic
====================================

This document defines every width, rounding, clamp and ordering of the
localizer's arithmetic. The Python package ``model`` computes exactly what is
written here, and the RTL must match it bit for bit. ``model.fit`` holds the
fit, ``model.detector`` the filter and candidate rule, and
``model.localizer`` the frame stream and the record format.

1 Conventions
=============

All values are integers. A Q8.8 value is a 16-bit unsigned integer in units
of 1/256 pixel. Two operations are used throughout.

* ``rne(v, n)`` divides ``v`` by 2\ :sup:`n` and rounds to nearest, ties to
  even. For ``n`` of zero or less it is the exact product ``v * 2^-n``.
* ``sat(v, b)`` clamps ``v`` to the range of a ``b``-bit two's complement
  number.

A right shift written ``>>`` is arithmetic and rounds towards minus
infinity. ``bitlen(v)`` is the number of bits of ``|v|`` without sign, and is
0 for ``v`` = 0.

2 Frame stream
==============

2.1 Lines and frames
--------------------

Pixels are 16-bit unsigned. A pixel beat carries the pixel of the even
column in ``pix_tdata[15:0]`` and the next in ``pix_tdata[31:16]``. A frame
starts at a beat with ``pix_tuser`` set and holds every line until the next
start of frame. A line ends at its beat with ``pix_tlast`` set and always
holds ``L`` pixels, where ``L`` is the line length of the frame's active
set. Pixels past ``L`` are discarded, and a short line is padded with zeros
up to ``L``. A start of frame in the middle of a line ends that line,
padded, and ends the frame. Pixel beats before the first start of frame
after a core reset are discarded. The frame number is 16 bits wide. It is 0
for the first frame after a core reset, rises by one at each start of frame
and wraps after 65,535.

2.2 Settings of a frame
-----------------------

The configuration registers and their pending, shadow and active sets are
specified in *Localizer interface*, section 2.2. A register holds the low
bits of the beat's value that its width allows, so a line length of 2,048
is held as 0. The line length in use is that value clamped to 8 to 1,024
and rounded down to a multiple of 4. Every candidate takes the threshold, iteration
cap and starting width of the set that was active at the start of its own
frame, whenever it is fitted.

3 Filter and candidates
=======================

3.1 Filtered value
------------------

``S3(r, c)`` and ``S5(r, c)`` are the sums of the 3x3 and 5x5 pixel windows
centred on row ``r`` and column ``c`` of one frame. The filtered value and
its 16-bit format are:

.. code-block:: text

   F   = S3 - ((23 * S5) >> 6)
   F16 = 0           if F < 0
   F16 = F >> 4      otherwise

``F16`` never exceeds 23,615, since ``S5`` includes ``S3``. This one format
is used for the stored filtered rows and for the row computed on the fly, so
no comparison ever sees two formats.

3.2 Candidate rule
------------------

The pixel at row ``r`` and column ``c`` is a candidate when every condition
below holds. The neighbours are named by their offsets in rows and columns.

* 3 <= ``r``, 3 <= ``c`` <= ``L`` - 4, and row ``r`` + 3 is a complete line
  of the same frame, so that the whole 7x7 region lies inside the frame.
* ``F16(r, c)`` is strictly greater than the threshold.
* ``F16(r, c)`` is strictly greater than its four earlier neighbours in
  raster order, (-1, -1), (-1, 0), (-1, +1) and (0, -1).
* ``F16(r, c)`` is greater than or equal to its four later neighbours,
  (0, +1), (+1, -1), (+1, 0) and (+1, +1).

Two equal neighbouring maxima therefore give exactly one candidate, the
earlier in raster order. Every filtered value that the rule reads has its
whole 5x5 window inside the frame. A line still open when the input ends is
not a complete line.

4 Regions and starting estimates
================================

A candidate at (``r``, ``c``) has its region origin at row ``r`` - 3 and
column ``c`` - 3. The region is the 7x7 block of raw pixels from the origin,
in raster order. The starting estimates are computed from the region:

.. code-block:: text

   B0 = (sum of the 24 border pixels of the region * 2731) >> 16
   A0 = max(centre pixel - B0, 0)

2731 / 65536 is 1/24 to within 0.02%. The fit then starts from ``A0``,
``B0``, the region centre and the frame's starting width.

The model lists every candidate of every frame in raster order, with the
record fields of *Localizer interface*, section 3: frame number, origin, the fit
results and the status. The record's ``origin_row`` holds the low 10 bits
of the origin row. The hardware can drop a candidate when its queue or slots
are full, and the tile, slot and longest iteration depend on timing, so a
testbench matches each record it receives against this list by frame and
origin.

5 Fit parameters
================

The fit runs on a 7x7 region whose pixel in row ``i`` and column ``j``
lies at ``x = j``, ``y = i``. The model is

   I(i, j) = B + A exp(-((j - x)\ :sup:`2` + (i - y)\ :sup:`2`) / (2 s\ :sup:`2`))

with the parameters, in the order used by every vector and matrix below:

.. table:: Fit parameters

   =====  ============  ======  ===========================  ==================
   Index  Parameter     Format  Range after every update     Start
   =====  ============  ======  ===========================  ==================
   0      A amplitude   20-bit  0 to 1,048,575               ``job_amplitude``
   1      B background  20-bit  0 to 1,048,575               ``job_background``
   2      x             Q8.8    0x0000 to 0x0600 (0 to 6)    0x0300
   3      y             Q8.8    0x0000 to 0x0600 (0 to 6)    0x0300
   4      s width       Q8.8    0x0080 to 0x0400 (0.5 to 4)  ``job_width``
   =====  ============  ======  ===========================  ==================

A starting width outside its range is clamped into it. An iteration cap of 0
is taken as 1.

6 Exponential table
===================

The table holds 512 entries of 16 bits,
``T[k] = round(32768 exp(-k/32))``, rounded to nearest, for ``k`` = 0 to
511. ``T[0]`` is 0x8000, and the entries from ``T[355]`` on round to 0.
``exp_table()`` in ``model.fit`` returns the entries.

The exponent argument ``t`` is an unsigned integer in units of 1/2048, so its
upper bits select the entry and its lower six bits interpolate linearly:

.. code-block:: text

   E = 0                                              if t >= 32768
   E = T[k] - rne((T[k] - T[k+1]) * f, 6)             otherwise
       k = t >> 6,  f = t & 63,  T[512] = 0

``E`` is the exponential in units of 2\ :sup:`-15` (0 to 32768). The
interpolation needs a 10 x 6 bit product, since no two neighbouring entries
differ by more than 1,008.

7 Reciprocal unit
=================

One reciprocal unit serves the pivots, the pass constant and the bound. For
an input ``v`` > 0 it returns a mantissa ``Y`` and an exponent ``e`` with
``1/v`` close to ``Y * 2^-(17 + e)``.

.. code-block:: text

   e = bitlen(v) - 1
   M = v >> (e - 17)           if e >= 17,   v << (17 - e) otherwise
   i = (M >> 10) & 127
   y0 = SEED[i]
   c  = (2^35 - M * y0) >> 17
   Y  = rne(y0 * c, 17)

``M`` is the 18-bit mantissa with its leading one in bit 17. The seed table
has 128 entries of 17 bits, ``SEED[i] = round(2^25 / (257 + 2 i))``, which is
never a tie (``SEED[0]`` = 130,562, ``SEED[127]`` = 65,664). The single
Newton-Raphson step takes two 18 x 18 products. ``Y`` lies between 65,536
and 131,070, and ``Y * 2^-(17 + e)`` is within 2.5 x 10\ :sup:`-5` of
``1/v``.

8 Pass
======

8.1 Pass constant
-----------------

Each update computes the inverse width for the next pass from the new width
``s``:

.. code-block:: text

   (Y, e) = reciprocal(s)
   q = rne(Y, e - 7)

``q`` is ``1/s`` in units of 2\ :sup:`-16` (16,384 to 131,070, 18 bits
unsigned). The Jacobian columns of x, y and s are formed in units of the
width, which removes every other pass constant.

8.2 Front end
-------------

For each pixel ``p`` at row ``i`` and column ``j``, taken in raster order,
the front end computes:

.. code-block:: text

   ux = rne(((j << 8) - x) * q, 12)                  offset in widths, 2^-12
   uy = rne(((i << 8) - y) * q, 12)
   t  = rne(ux * ux + uy * uy, 14)                   exponent argument, 2^-11
   E  = exponential(t)                               2^-15
   G  = rne(A * E, 15)                               Gaussian part, counts
   r  = sat(p - B - G, 18)                           residual
   JA = E
   JB = 1
   Jx = sat(rne(G * ux, 11), 18)
   Jy = sat(rne(G * uy, 11), 18)
   Js = sat(rne(G * min(t, 32767), 9), 18)

``|ux|`` and ``|uy|`` stay below 49,152 because x and y are clamped to the
region and ``s`` is at least 0.5. ``G`` needs 21 bits unsigned. The
residual saturates only when the parameters are far from the data, because
``p - B - G`` of a realistic spot stays within 18 bits.

Relative to the true derivatives of the model, ``JA`` carries a factor
2\ :sup:`15`, and ``Jx``, ``Jy`` and ``Js`` carry a factor ``2 s``, with
``s`` in pixels. The update removes these factors (section 11). The factor 2
places a spot of amplitude 65,535 at no more than 96,500 in any Jacobian
column, inside the 18-bit lane operand.

8.3 Products and sums
---------------------

The lanes form 15 full 18 x 18 signed products per pixel. Every product
enters its running sum without shift or rounding. The twenty running sums
are 40-bit two's complement, start at zero for each pass and saturate at
-2\ :sup:`39` and 2\ :sup:`39` - 1 after every addition, in raster order of
the pixels. The result of a pass therefore does not depend on the number of
lanes. The sums are listed below.

.. table:: Running sums of a pass

   ====================  ===================  =======
   Sum                   Term per pixel       Product
   ====================  ===================  =======
   H(A,A)                JA * JA              yes
   H(A,B)                JA                   no
   H(A,x) H(A,y) H(A,s)  JA * Jx, Jy, Js      yes
   H(B,x) H(B,y) H(B,s)  Jx, Jy, Js           no
   H(x,x) H(x,y) H(x,s)  Jx * Jx, Jy, Js      yes
   H(y,y) H(y,s)         Jy * Jy, Js          yes
   H(s,s)                Js * Js              yes
   g(A)                  r * JA               yes
   g(B)                  r                    no
   g(x) g(y) g(s)        r * Jx, Jy, Js       yes
   chi2                  r * r                yes
   ====================  ===================  =======

``H(B,B)`` is the constant 49. For a realistic spot (amplitude up to 65,535,
background up to 20,000, width 0.6 to 3 pixels) the largest sum is
``H(s,s)``, at most 49 x 96,500\ :sup:`2` = 4.6 x 10\ :sup:`11`, which is
below the saturation limit of 5.5 x 10\ :sup:`11`.

9 Normalisation
===============

After each pass the 15 distinct matrix sums and the 5 gradient sums are
reduced to 18-bit solver words. Each parameter ``p`` gets its own exponent
from its diagonal sum, so that the normalised diagonal lies between
2\ :sup:`13` and 2\ :sup:`15`:

.. code-block:: text

   e[p]     = (bitlen(H(p,p)) - 14) >> 1      if H(p,p) > 0,   0 otherwise
   N(p,q)   = sat(rne(H(p,q), e[p] + e[q]), 18)

``e[p]`` ranges from -7 to 12. The off-diagonal words cannot exceed the
diagonal ones in magnitude except after saturation of a sum. The gradient
shares one further block exponent ``eg``, which brings its largest word to
13 bits:

.. code-block:: text

   eg       = max over g(p) != 0 of (bitlen(g(p)) - e[p]) - 13,   0 if every g(p) = 0
   n[p]     = sat(rne(g(p), e[p] + eg), 18)

These 20 words (15 matrix and 5 gradient), the five exponents ``e[p]``, the
exponent ``eg`` and the 40-bit ``chi2`` make up the copy of a pass that the
step decision keeps.

10 Step decision and solve
==========================

10.1 Step decision
------------------

The decision is taken as soon as the pass ends. The first pass of a fit is
always accepted. Every later pass is accepted when its ``chi2`` is strictly
less than the accepted ``chi2``. On acceptance the pass's words become the
accepted copy, its parameters the accepted point, and the damping eases by
one level. On rejection the parameters return to the accepted point and the
damping grows by one level. A rejection at the strongest level ends the fit
with status failed.
Either way the solve that follows works from the accepted copy, so a
rejected step costs one solve and one pass and the rejected pass is never
repeated.

10.2 Damping
------------

The damping shift ``k`` takes the even values from 0 (strongest) to 10
(weakest), and one level is a change of 2 in ``k``. An acceptance at
``k`` = 10 leaves it there. ``k`` is 4 when a job starts, so the first solve
runs at ``k`` = 6. The solve replaces each diagonal word by
``N(p,p) + (N(p,p) >> k)``, which is at most 2\ :sup:`16` and needs no
saturation. Steps of 2 in ``k`` multiply the damping by four, which lets a fit
recover from an overshoot in fewer iterations than steps of 1. The off-diagonal and gradient words
are used as they are.

10.3 Factorisation
------------------

The damped matrix ``a`` is factorised as L D L\ :sup:`T` in column order,
with ``L`` unit lower triangular in units of 2\ :sup:`-11`, and ``U`` holding
the products ``L * d`` before division:

.. code-block:: text

   for j = 0 to 4
     for i = j to 4
       U[i][j] = sat(rne((a[i][j] << 11) - sum over m < j of U[i][m] * L[j][m], 11), 18)
     d[j] = U[j][j]
     if d[j] < 32: failed pivot, stop
     (Y[j], e[j]) = reciprocal(d[j])
     for i = j+1 to 4
       L[i][j] = sat(rne(U[i][j] * Y[j], 17 + e[j] - 11), 18)

Each inner sum is formed exactly in a wide accumulator before its single
rounding. Every pivot is compared with the floor of 32 before its
reciprocal is taken, and a negative pivot fails as well. The floor keeps
``|L|`` of a positive definite matrix below 46, within its 18-bit word.

10.4 Substitution
-----------------

The solve takes the gradient words ``n`` as its right side:

.. code-block:: text

   for i = 0 to 4
     z[i] = sat(rne((n[i] << 11) - sum over m < i of L[i][m] * z[m], 11), 18)
   P[i] = z[i] * Y[i]                                  exact, 36 bits
   X = max over P[i] != 0 of (bitlen(P[i]) - 17 - e[i]) - 13,   0 if every P[i] = 0
   w[i] = sat(rne(P[i], 17 + e[i] + X), 18)
   for i = 4 down to 0
     v[i] = sat(rne((w[i] << 11) - sum over m > i of L[m][i] * v[m], 11), 18)

The block exponent ``X`` keeps the largest of ``w`` at 13 bits, since a
small pivot can make ``w`` far larger than the gradient.

10.5 Failed pivot
-----------------

A failed pivot ends the iteration at once. It counts as an iteration, the
parameters stay at the accepted point, and the damping grows by one level.
The next iteration has no pass and starts at the solve from the accepted
copy with the stronger damping. A failed pivot at ``k`` = 0 ends the fit
with status failed. With an accepted amplitude of 0 every Jacobian column
but ``JA`` and ``JB`` is zero, so the x pivot fails at every level. The fit
then fails once at each level from the damping of that solve down to
``k`` = 0, one iteration each, and ends failed unless the cap comes first. A
job that starts with amplitude 0 ends failed after four iterations.

11 Update
=========

The step of each parameter is formed from the solution ``v`` and the
exponents of the accepted copy, and saturates at 22 bits:

.. code-block:: text

   b     = X + eg - e[p]
   dA    = sat(rne(v[0], -(b + 15)), 22)                      counts
   dB    = sat(rne(v[1], -b), 22)                             counts
   dx    = sat(rne(v[2] * s, -(b + 1)), 22)                   Q8.8
   dy    = sat(rne(v[3] * s, -(b + 1)), 22)                   Q8.8
   ds    = sat(rne(v[4] * s, -(b + 1)), 22)                   Q8.8

``s`` is the width of the accepted point. Each step is added to the
accepted point and the sum clamped to the ranges of section 5. The clamps
keep the table argument and the sums of the next pass in range. The new
width then gives the pass constant of section 8.1.

12 Stopping rule
================

Every solve counts as one iteration, whether it ends in an update or in a
failed pivot. A pass that ends the fit by a rejection at ``k`` = 0 adds no
iteration. After each update the magnitude of each applied change (clamped
value less accepted value) is compared with the limits below.

.. table:: Convergence limits

   ==========  ========================================
   Parameter   The change must be strictly below
   ==========  ========================================
   x, y, s     4 (1/64 pixel)
   A           ``(A >> 8) + 4`` counts
   B           ``(B >> 8) + 4`` counts
   ==========  ========================================

``A`` and ``B`` in these limits are the values at the accepted point.

The fit ends at the first of these events, and reports the point given in
the table below.

.. table:: End of a fit

   ============================================  =========  ==============
   Event                                         Status     Point reported
   ============================================  =========  ==============
   rejection, or failed pivot, at ``k`` = 0      failed     accepted point
   update with every change under its limit      converged  updated point
   iteration count reaches the cap               cap        accepted point
   ============================================  =========  ==============

An update with every change under its limit ends the fit as converged, also
on the last allowed iteration. Exactly one of the three status bits is set.
A failed pivot at ``k`` above 0 on the last allowed iteration ends the fit
by the cap.

13 Cramer-Rao bound
===================

The bound is computed once per fit from the accepted copy, whatever ended
the fit. The undamped words ``N`` are factorised as in section 10.3. A pivot
under the floor sets status bit 3 (``crb_invalid``), and both bounds are
then 0xFFFF. Otherwise, for ``p`` = x and then y, the substitution of
section 10.4 runs with the unit right side ``n[p]`` = 4096 and every other
word 0, which gives ``v[p]`` and its block exponent ``X``. ``v[p]`` is
``4096 * 2^-X`` times the diagonal element of the inverse normalised matrix.

The variance is ``chi2 / 44`` (49 pixels less 5 parameters). The squared
bound in Q8.8 is built as a product of 18-bit mantissas, each product
truncated back to 18 bits:

.. code-block:: text

   c0 = chi2 >> h0,  h0 = max(0, bitlen(chi2) - 18)
   (m, h) = (c0, h0)
   for f in (v[p], s, s, 47663)
     P = m * f
     m = P >> max(0, bitlen(P) - 18),  h = h + max(0, bitlen(P) - 18)
   h = h + X - 12 - 2 e[p] + 2 - 21
   crb = min(0xFFFF, isqrt(m << h))          with m >> -h for negative h

``isqrt`` is the floor of the square root, 47,663 is 2\ :sup:`21` / 44
rounded, and ``s`` is the width of the accepted point. The bound is 0 when
``v[p]`` is not positive or ``chi2`` is 0, as for a noise-free region.

14 Operation count
==================

The formulation is sized for the cycle budget of one iteration at three
lanes. The count of 18 x 18 products on the lanes is given below.

.. table:: Products per iteration

   =======================================  ========
   Step                                     Products
   =======================================  ========
   pass, per pixel                          15
   factorisation, inner sums                20
   factorisation, L entries                 10
   reciprocals, 5 pivots                    10
   forward, diagonal and back substitution  25
   update and pass constant                 5
   =======================================  ========

The normalisation, the damping, the floor test, the step decision and the
convergence test need only shifts, adders and comparators. The longest
dependent chain of the solve runs through the five pivots, each of which
waits for its inner sum, the floor test and the two reciprocal products.

15 Model verification
=====================

``tests/test_model.py`` runs the model against a floating-point
Levenberg-Marquardt fit of the same Gaussian and checks the review cases,
the clamps, the stopping rule, the candidate rule and the frame stream. It
is run with ``python3 -m pytest tests/test_model.py -q``. The tolerances and
the figures measured with it are given below.

.. table:: Fit accuracy of the model

   ======================================================  ==========  ==========
   Check                                                   Tolerance   Measured
   ======================================================  ==========  ==========
   noise-free spots, position against the truth (8 spots)  0.01 px     0.0016 px
   noise-free spots, width against the truth               0.02 px     0.0016 px
   noise-free spots, amplitude against the truth           1%          0.02%
   noisy spots, converged share at a cap of 10 (40 spots)  90%         100%
   noisy spots, position against the floating-point fit    0.01 px     0.0081 px
   Cramer-Rao bound against its floating-point value       1 LSB       within 1 LSB
   ======================================================  ==========  ==========

The noisy spots have Poisson-like noise, widths from 0.7 to 2.5 pixels,
amplitudes from 300 to 40,000 counts and a signal at least eight times its
noise. They take 4.4 iterations on average. ``python3 -m model.fit`` prints
the result and the iteration trace of one region for debugging. Each trace
entry holds the accepted point that the solve started from, the damping, the
step decision, the pivots, the normalised words with their exponents, the
solution, the steps and the parameters after the update.
