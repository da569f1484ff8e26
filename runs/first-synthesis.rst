First synthesis
===============

The first synthesis of the whole RTL (commit 836e84c, ``make synth``) counted
cells by unit against the planned 30,500.

.. list-table::
   :header-rows: 1

   * - Unit
     - Cells
   * - weight unit (``u_weight``)
     - 16,478
   * - inverse transform (``u_inverse``)
     - 6,695
   * - forward transform (``u_forward``)
     - 6,686
   * - input stage
     - 2,268
   * - output stage
     - 1,578
   * - register file
     - 1,319
   * - top level
     - 1,097
   * - TAP
     - 753
   * - MBIST controller
     - 730
   * - 14 SRAM wrappers
     - 332 to 451 each, about 6,100 in all
   * - bus slave
     - 324
   * - frame scheduler
     - 168
   * - total (hierarchical run)
     - 44,082

The flat netlist has 43,934 cells, 7,157 of them flops, and 798,198 um2 of
cell area with scan flops counted. The count is 44% over the planned 30,500,
while the area is close to the plan's 0.70 mm2, because the cells are smaller
on average than the plan assumed. The weight unit holds 12 multipliers of 16 x
16 bits, shared between H and V on alternate cycles, for the products of Y,
the two bin powers, the two gradients and the squares of the disc test. The
design is neither padded nor cut, and the specification now gives the
measured size.

Synthesis's own wire estimate met the 7.353 ns clock with 0.13 ns to spare.
Its wire-free timing showed the weight unit's square and gradient paths at
-1.18 to -0.99 ns, which placement repair closed (see the first placement).
