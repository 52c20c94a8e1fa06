Trial placement of the partition
================================

The first placement of ``prb_channel`` came from RTL that was not yet committed, with the
interpolator's products in two stages of full 16 x 12 multiplications. Timing repair at
placement left 159 endpoints failing at SS in ``func_aged``::

    worst setup slack -134.5 ps
    total negative setup slack -9108.5 ps
    setup endpoints failing 159
    prod_q[13][30]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)  910.11 1044.62 -134.51 (VIOLATED)
    sum_q[33]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)  923.17 1047.99 -124.83 (VIOLATED)

Every failing endpoint was a product or sum register of the interpolator. The worst path ran
from a read-data register through 17 cells of partial-product compression (XOR, MAJ and AO
cells) into ``prod_q``, so the multiplier's first stage held far more than one cycle of logic.

The product stage was split in the RTL: the first stage now forms partial products of the
point with each 4-bit slice of the coefficient (the top slice signed), and the second stage
adds the three shifted partial products. The following placements met timing within a few
picoseconds (`partition_place`_).

.. _partition_place: partition_place.rst
