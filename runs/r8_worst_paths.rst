.. ----------------------------------------------------------------------------
.. r8_worst_paths.rst : worst paths of the final sign-off run
.. ----------------------------------------------------------------------------

================================
R8: worst paths of the sign-off
================================

``make signoff`` with ``--record`` ran on a clean checkout of commit f9bcaea,
from synthesis to the project's own checks, in 32 minutes. Sign-off ended in
SIGNOFF PASS with 30 checks passed. The table gives the worst slack of each
check that the excerpts below follow.

.. list-table::
   :header-rows: 1
   :widths: 22 12 10 12 44

   * - Check
     - Mode
     - Corner
     - Slack (ns)
     - Endpoint
   * - Setup
     - func
     - slow
     - +0.467
     - ``gen_engine[0].u_engine.u_weight.product_iq[22]``
   * - Setup
     - shift
     - slow
     - +28.505
     - ``u_acquisition.u_unique_word_correlator.line_difference[13][1]``
   * - Setup
     - capture
     - slow
     - +28.505
     - the same scan input
   * - Hold
     - func
     - fast
     - +0.039
     - ``gen_engine[1].u_engine.u_symbol_memory.u_macro``, ``A_DIN[8]``
   * - Hold
     - shift
     - fast
     - +0.081
     - ``u_capture.sample_data[16]``
   * - Hold
     - capture
     - fast
     - +0.039
     - the same SRAM input as func
   * - SRAM read, setup
     - func
     - slow
     - +0.546
     - ``gen_engine[1].u_engine.u_symbol_memory.read_data[8]``
   * - Output port, setup
     - func
     - slow
     - +2.227
     - ``res_tdata[22]``

The setup and hold paths are taken from sign-off's own reports
(``timing/MODE/CORNER/setup.rpt`` and ``hold.rpt``), which hold the five worst
paths of each path group. Neither an SRAM read nor a path to an output port is
among them. Those two come from a separate OpenSTA run on the routed netlist
of R8, with sign-off's parasitics of the slow corner, its Liberty files and
the project's constraints in the functional mode, timed with on-chip variation
as sign-off times. That run gives sign-off's worst slacks to the picosecond
(+0.467 ns setup and +0.208 ns hold at the slow corner, +0.039 ns hold at the
fast corner), and the endpoint slacks of the two paths equal those of
sign-off's endpoint table. The lines below keep the launch and capture clock
pins, a few stages and the end of each report, and drop the rest of the clock
trees.

Setup, functional mode
======================

::

    Startpoint: gen_engine[0].u_engine.parameters[8]$_DFFE_PP0P_
    Endpoint: gen_engine[0].u_engine.u_weight.product_iq[22]$_DFF_PP0_

    Fanout       Cap      Slew     Delay      Time   Description
    -------------------------------------------------------------------------------------
                        0.0752    0.0019    1.7005 ^ gen_engine[0].u_engine.parameters[8]$_DFFE_PP0P_/CLK (sg13g2_sdfrbpq_2)
         5   34.3205    0.1506    0.4675    2.1680 ^ gen_engine[0].u_engine.parameters[8]$_DFFE_PP0P_/Q (sg13g2_sdfrbpq_2)
         5   36.7003    0.3562    0.3852    3.5114 v _118162_/Y (sg13g2_nand2_1)
         7   33.0631    0.2671    0.3668    3.8782 ^ rebuffer15012/Y (sg13g2_inv_1)
         1    3.6068    0.0978    0.2041    8.2335 ^ _169289_/X (sg13g2_xor2_1)
                        0.0978    0.0003    8.2337 ^ gen_engine[0].u_engine.u_weight.product_iq[22]$_DFF_PP0_/D (sg13g2_sdfrbpq_1)
                                            8.2337   data arrival time

         1   20.4304    0.1444    0.2623    8.3945 ^ gen_engine[0].u_engine.u_clock_gate.u_cell/GCLK (sg13g2_slgcp_1)
                        0.0683    0.0018    9.2199 ^ gen_engine[0].u_engine.u_weight.product_iq[22]$_DFF_PP0_/CLK (sg13g2_sdfrbpq_1)
                                 -0.2300    8.9899   clock uncertainty
                                  0.0463    9.0363   clock reconvergence pessimism
                                 -0.3355    8.7007   library setup time
    -------------------------------------------------------------------------------------
                                            0.4670   slack (MET)

The path is the weight unit's complex product, from a parameter register
through 33 cells to a product bit, and takes 6.07 ns from Q to D. Its launch
register hangs on the ungated ``clk`` tree at 1.70 ns, while the product
register sits behind the engine's clock gate at 1.53 ns, so the path also
loses 0.17 ns of skew. An earlier leaf for the parameter registers would win
most of that skew back. More than that needs a faster multiplier structure or
a pipeline stage in the weight unit.

Setup, shift and capture modes
==============================

::

    Startpoint: scan_in[1] (input port clocked by clk)
    Endpoint: u_acquisition.u_unique_word_correlator.line_difference[13][1]$_DFF_PP0_

    Fanout       Cap      Slew     Delay      Time   Description
    -------------------------------------------------------------------------------------
                        0.0736    0.0017    1.6707 ^ gen_engine[1].u_engine.u_regeneration_filter.product_i[1][8]$_DFF_PP0_/CLK (sg13g2_sdfrbpq_1)
                                 10.0000   11.6707 v input external delay
         1    3.0818    0.0323    0.0961   11.7717 v input10312/X (sg13g2_buf_1)
         1    4.5491    0.0660    0.6269   12.3986 v hold28335/X (sg13g2_dlygate4sd3_1)
                        0.0660    0.0003   12.3989 v u_acquisition.u_unique_word_correlator.line_difference[13][1]$_DFF_PP0_/SCD (sg13g2_sdfrbpq_1)
                                           12.3989   data arrival time

                        0.0708    0.0015   41.4741 ^ u_acquisition.u_unique_word_correlator.line_difference[13][1]$_DFF_PP0_/CLK (sg13g2_sdfrbpq_1)
                                 -0.2300   41.2441   clock uncertainty
                                 -0.3404   40.9037   library setup time
    -------------------------------------------------------------------------------------
                                           28.5048   slack (MET)

The first flop of chain 1 takes ``scan_in[1]`` after the tester's budget of
a quarter of the 40 ns period, counted from the reference register, and after
a delay cell that the hold repair put in front of it. The budget binds this
path, and the block adds only 0.73 ns to it. The capture mode reports the
same path and slack, because the library's setup check at ``SCD`` carries no
condition on ``SCE``, so ``scan_en`` at 0 does not remove it. The worst path
into a ``D`` input in the capture mode is the product path of the functional
mode, with 32.775 ns.

Hold, fast corner
=================

The functional and capture modes share the worst hold path.

::

    Startpoint: gen_engine[1].u_engine.u_soft_demapper.soft_symbol[8]$_DFFE_PP0P_
    Endpoint: gen_engine[1].u_engine.u_symbol_memory.u_macro

    Fanout       Cap      Slew     Delay      Time   Description
    -------------------------------------------------------------------------------------
                        0.0334    0.0022    0.6572 ^ gen_engine[1].u_engine.u_soft_demapper.soft_symbol[8]$_DFFE_PP0P_/CLK (sg13g2_sdfrbpq_1)
         4   66.0045    0.1765    0.2345    0.8917 ^ gen_engine[1].u_engine.u_soft_demapper.soft_symbol[8]$_DFFE_PP0P_/Q (sg13g2_sdfrbpq_1)
         1    4.0417    0.0232    0.0851    0.9768 ^ rebuffer13460/X (sg13g2_buf_1)
         1    5.8068    0.0217    0.0442    1.0209 ^ hold28401/X (sg13g2_buf_1)
                        0.0290    0.0001    1.0211 ^ gen_engine[1].u_engine.u_symbol_memory.u_macro/A_DIN[8] (RM_IHPSG13_1P_512x16_c2_bm_bist)
                                            1.0211   data arrival time

                        0.0295    0.0001    0.6912 ^ gen_engine[1].u_engine.u_symbol_memory.u_macro/A_CLK (RM_IHPSG13_1P_512x16_c2_bm_bist)
                                  0.0500    0.7412   clock uncertainty
                                 -0.0389    0.7023   clock reconvergence pessimism
                                  0.2799    0.9822   library hold time
    -------------------------------------------------------------------------------------
                                            0.0389   slack (MET)

The SRAM asks for 0.28 ns of hold at ``A_DIN`` at the fast corner, and its
clock pin arrives 0.03 ns after that of the soft-symbol register. Only one
hold buffer stands in the path. Writes into this SRAM have 5.9 ns of setup
slack or more at the slow corner, which leaves room for a second hold buffer.
An earlier clock at this SRAM, as at the other five, would gain hold here and
setup on its read path as well (below). The worst hold path of the shift mode
runs from ``smp_tdata[16]`` straight into ``u_capture.sample_data[16]`` at
+0.081 ns, with the minimum input budget of 0 ns.

SRAM read
=========

From the separate OpenSTA run:

::

    Startpoint: gen_engine[1].u_engine.u_symbol_memory.u_macro
    Endpoint: gen_engine[1].u_engine.u_symbol_memory.read_data[8]$_DFF_P_

    Fanout       Cap      Slew     Delay      Time   Description
    -------------------------------------------------------------------------------------
                        0.0732    0.0001    1.6408 ^ gen_engine[1].u_engine.u_symbol_memory.u_macro/A_CLK (RM_IHPSG13_1P_512x16_c2_bm_bist)
         1   24.4564    0.0933    6.6467    8.2875 ^ gen_engine[1].u_engine.u_symbol_memory.u_macro/A_DOUT[8] (RM_IHPSG13_1P_512x16_c2_bm_bist)
                        0.0700    0.0019    8.2894 ^ gen_engine[1].u_engine.u_symbol_memory.read_data[8]$_DFF_P_/D (sg13g2_sdfrbpq_1)
                                            8.2894   data arrival time

         1    3.3501    0.0346    0.1297    9.3057 ^ read_clock26748/X (sg13g2_buf_4)
                        0.0346    0.0001    9.3058 ^ gen_engine[1].u_engine.u_symbol_memory.read_data[8]$_DFF_P_/CLK (sg13g2_sdfrbpq_1)
                                 -0.2300    9.0758   clock uncertainty
                                  0.0921    9.1679   clock reconvergence pessimism
                                 -0.3324    8.8354   library setup time
    -------------------------------------------------------------------------------------
                                            0.5460   slack (MET)

The macro's access time, 6.65 ns with the late derate, takes 86% of the
period, and the read data goes straight into its register. This SRAM's clock
pin arrives at 1.64 ns, later than the register that captures its data (1.61
ns, one buffer past the leaf). The clock report of the hand-off puts it
0.03 ns ahead of the mean flop arrival, where the other five SRAMs are 0.17 to
0.23 ns ahead. Its twin in engine 0 leads by 0.14 ns more and has 0.752 ns of
slack on the same read. Giving this SRAM the same lead would gain close to
that 0.21 ns here, and the hold into it would gain too.

Path to an output port
======================

From the separate OpenSTA run:

::

    Startpoint: u_residual_output.res_tdata[22]$_DFFE_PP0P_
    Endpoint: res_tdata[22] (output port clocked by clk)

    Fanout       Cap      Slew     Delay      Time   Description
    -------------------------------------------------------------------------------------
                        0.0400    0.0016    1.6370 ^ u_residual_output.res_tdata[22]$_DFFE_PP0P_/CLK (sg13g2_sdfrbpq_1)
         3  102.0950    0.6498    0.7690    2.4060 ^ u_residual_output.res_tdata[22]$_DFFE_PP0P_/Q (sg13g2_sdfrbpq_1)
         1  135.6075    0.8594    0.8947    3.3008 ^ rebuffer17301/X (sg13g2_buf_1)
         1   33.6932    0.2263    0.5028    3.8036 ^ output10398/X (sg13g2_buf_1)
                        0.2263    0.0019    3.8055 ^ res_tdata[22] (out)
                                            3.8055   data arrival time

                        0.0735    0.0008    9.3626 ^ gen_engine[1].u_engine.u_regeneration_filter.product_q[1][2]$_DFF_PP0_/CLK (sg13g2_sdfrbpq_1)
                                 -0.2300    9.1326   clock uncertainty
                                 -3.1000    6.0326   output external delay
    -------------------------------------------------------------------------------------
                                            2.2272   slack (MET)

The residual output register is placed at x = 1,419 um, in the memory column,
1.4 mm from its pin on the west edge. The register and two ``sg13g2_buf_1``
(at x = 824 um and 30 um) drive that wire with slews of up to 0.86 ns, and
take 2.17 ns from the clock pin to the port. Both stages are overloaded, so a
larger repeater halfway, or the output register moved towards the west edge,
would shorten the path by much of that. The port budget of 3.1 ns is met with
2.2 ns to spare. The worst minimum-delay path to an output is ``scan_out[14]``
at +0.176 ns at the fast corner.

What the run leaves out
=======================

- The excerpts drop most clock-tree stages; the full paths are in the reports
  named above, and the two paths of the separate run in its own log.
- The separate run read the routed netlist of the hand-off, not sign-off's
  database. Its 48 drivers without parasitics are the 16 unread inputs and 32
  unused SRAM outputs, which have no load.
- Sign-off's reports give only the five worst paths of each group, so the
  paths of the functional mode ranked behind them were read only as endpoint
  slacks.
