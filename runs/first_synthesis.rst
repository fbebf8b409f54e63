First synthesis
===============

The first synthesis of the landed RTL (``rtl/`` as of commit 7e12305, files from ``design.json``)
used the slow corner (1.08 V, 125 C), the kit's technology LEF, the functional constraints and the
platform's barred cells, with ``sg13g2_slgcp_1`` freed for the clock gate wrapper. Registers are
kept as written (``set_register_policy keep``, ``set_keep_registers``, same polarity).

==============================  ===============  ==================================
Figure                          Value            Note
==============================  ===============  ==================================
cells                           33,870           10 of them macros
registers                       3,155            3,132 ``dfrbpq_1``, 23 ``dfrbpq_2``
clock gates                     5                ``sg13g2_slgcp_1`` in the wrappers
total area                      1,648,881 um2
macro area                      1,206,976 um2
standard-cell area              441,905 um2
scan netlist area               487,890 um2      flops as their scan twins
estimated slack at 8.695 ns     +0.24 ns         synthesis estimate of the layout
run time                        14 s             4 threads, 229 MB
==============================  ===============  ==================================

The synthesis log names the latest path as the engine's twiddle product
(``u_engine.twiddle_im`` to ``u_engine.g_product[2].u_product.high_re``). Its own report, by ideal
clocks and fan-out wires, gives -1.11 ns; the layout's figures are in ``first_layout.rst``.

Synthesis warns that ``rtl/fde_output.sv`` line 175 reads ``fifo_q`` past its six entries, which
gives x in simulation and any value in the netlist. The equivalence job treats x in the RTL as
``dont_care`` because of it.

A second build with every module kept (``SYNTH_UNITS=1``) names each cell by its unit. It is used
only for the band heights of the outline and gives 35,016 cells and 1,656,479 um2.
