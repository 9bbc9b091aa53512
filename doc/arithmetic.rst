Zaruma-FTE arithmetic
=====================

This chapter defines every number that the estimator computes, bit for bit. The
reference model in ``model/`` follows it exactly, and the RTL must give the same
integers. Widths are the smallest that hold every value that the inputs can reach;
the RTL may carry wider values but never narrower ones.

Notation: ``>>`` is an arithmetic right shift (floor division by a power of two),
``|v|`` is the absolute value, and a complex value z has parts z.re and z.im.

Samples and replica
-------------------

A sample x has x.re = I (bits 15:8) and x.im = Q (bits 7:0), each a signed 8-bit
value from -128 to 127. Replica chip n is c[n] = a + jb with a = 1 - 2 * bit0 and
b = 1 - 2 * bit1.

Segment sums
------------

For slot s and offset o (0 to 127), with x[i] the i-th sample of the burst in slot s:

::

    p[n]   = x[o+n] * conj(c[n])
           = (a*x.re + b*x.im) + j (a*x.im - b*x.re)
    S[m]   = sum of p[n] for n = 16m to 16m+15,   m = 0 to 7

Every product is exact, so S[m].re and S[m].im lie between -4096 and 4096 (14-bit
signed).

Hypothesis transform
--------------------

The transform is an eight-point radix-2 decimation-in-frequency DFT of
u[m] = (-1)^m S[m]. The constant 1/sqrt(2) is applied as

::

    K(v) = (181 * v) >> 8

and the three twiddle operations on z are

::

    W1(z)  = ( K(z.re + z.im),  K(z.im - z.re) )
    W2(z)  = ( z.im,           -z.re )            (multiply by -j)
    W3(z)  = ( K(z.im - z.re),  K(-z.re - z.im) )

Stage 1, for m = 0 to 3:

::

    a[m] = u[m] + u[m+4]
    b[m] = u[m] - u[m+4]
    b'[0] = b[0],  b'[1] = W1(b[1]),  b'[2] = W2(b[2]),  b'[3] = W3(b[3])

Stage 2:

::

    c0 = a[0] + a[2]     c1 = a[1] + a[3]     c2 = a[0] - a[2]     c3 = W2(a[1] - a[3])
    d0 = b'[0] + b'[2]   d1 = b'[1] + b'[3]   d2 = b'[0] - b'[2]   d3 = W2(b'[1] - b'[3])

Stage 3:

::

    H[0] = c0 + c1    H[4] = c0 - c1    H[2] = c2 + c3    H[6] = c2 - c3
    H[1] = d0 + d1    H[5] = d0 - d1    H[3] = d2 + d3    H[7] = d2 - d3

H[k] is the correlation at frequency (k - 4) x 120 kHz, since a segment of 16 samples
at 15.36 Msps lasts 1.0417 us and 120 kHz turns it by pi/4. The parts of H[k] lie
within +-46,341 (17-bit signed). With NUM_HYP hypotheses, hypothesis h is bin
k = h + (8 - NUM_HYP)/2. NUM_HYP = 8 uses every bin, and 6 uses bins 1 to 6.

Magnitude
---------

::

    big   = max(|H.re|, |H.im|)
    small = min(|H.re|, |H.im|)
    mag   = big + (small >> 2) + (small >> 3)
    M     = min(mag >> scale, 65535)

A full-scale matched burst gives 254 per tap, S = 4064 in every segment and
H[4] = 32,512 at 0 Hz, so M = 32,512 at scale 0. Three such bursts on one beam
saturate the accumulator.

Accumulation
------------

For each beam b, offset o and hypothesis h, a search keeps a 16-bit entry A:

::

    first slot of beam b in the search:   A = M
    each later slot of beam b:           A = min(A + M, 65535)

An entry that holds 65535 when it is read out is saturated, and sets the saturated
flag of the search.

Reduction and peak
------------------

For every entry read out, the top sums the eight streams:

::

    T[h] = sum over streams of A[h]          (19-bit unsigned)
    E    = max over h of T[h],  h* = the lowest h with T[h] = E

The peak is the entry with the largest E in readout order (beams ascending, offsets 0
to 127), the first one on a tie. Its metric is E, and m0 = E. The neighbours are
m- = T[h*] at offset o-1 and m+ = T[h*] at offset o+1 of the same beam.

Interpolation
-------------

::

    D        = 2*m0 - m- - m+                       (never negative)
    fraction = 0                                    if o = 0, o = 127 or D = 0
             = sign(m+ - m-) * ((128 * |m+ - m-|) // D)    otherwise

``//`` is integer division of non-negative values, so the fraction is truncated
toward zero and lies between -128 and 128.

Frequency estimate
------------------

For each slot of the search whose beam is the peak's beam, and each stream, the
segment sums S[0] to S[7] are taken at the peak offset o. The products of adjacent
segments are summed over segment pairs, streams and slots:

::

    P  = sum of S[m+1] * conj(S[m])   over m = 0 to 6, all streams, those slots
    P.re = sum( S[m+1].re*S[m].re + S[m+1].im*S[m].im )
    P.im = sum( S[m+1].im*S[m].re - S[m+1].re*S[m].im )

Each product is at most 2 x 4096^2 in size, and at most 224 are summed, so P.re and
P.im fit in 35-bit signed values. The angle of P is found by a vectoring CORDIC:

::

    if P.re = 0 and P.im = 0:   angle = 0
    L  = bit length of max(|P.re|, |P.im|)
    sh = max(0, L - 22)
    x  = P.re >> sh ;  y = P.im >> sh ;  z = 0
    if x < 0:  x = -x ;  y = -y ;  z = 32768
    for i = 0 to 15:
        if y >= 0:  x, y, z = x + (y >> i), y - (x >> i), z + T[i]
        else:       x, y, z = x - (y >> i), y + (x >> i), z - T[i]
    angle = z wrapped to 16-bit signed (65536 is a full turn)

    T = 8192, 4836, 2555, 1297, 651, 326, 163, 81, 41, 20, 10, 5, 3, 1, 1, 0

T[i] is atan(2^-i) in units of pi/32768, rounded to the nearest integer. The right
sides of each step use the values from before the step. The frequency in hertz is

::

    frequency = (angle * 15000) >> 10

since a phase step of pi between segments is 480 kHz, and 480,000/32,768 is
15,000/1,024.

If no slot qualifies (an empty search), P is 0 and so are the angle and the
frequency.
