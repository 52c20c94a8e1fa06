Interpolator taps
=================

The specification sets ``TAPS`` from the first synthesis, to the value within 3 to 5 whose
partition cell count comes nearest the estimate of 24,000 cells. The partition was
synthesized alone with yosys (``read_slang -G TAPS=N``, flat, mapped to the ASAP7 SS
libraries) at each value:

====  ======  =====  ===========
TAPS  Cells   Flops  Clock gates
====  ======  =====  ===========
3     28,968  4,253  47
4     33,972  4,666  47
5     38,959  5,078  55
====  ======  =====  ===========

The flow's own synthesis (ORFS, LVT first, flops mapped to DFFHQN for the scan swap) counted
35,309 standard cells at TAPS 4 (RTL of d70d180) and 30,524 at TAPS 3 (88bce40), of which
4,256 are flops and 13.5% SLVT. ``TAPS`` is therefore 3. Every count is above the estimate: the
interpolator alone is about 19,600 cells at TAPS 4, most of it in the two product stages.
