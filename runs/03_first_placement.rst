Run 03: first placement and route at LANES = 4
==============================================

The complete RTL at LANES = 4 was taken through the floorplan (53.0% with
scan flops, taps and macros over a 191.9 x 126.4 um core), the power grid,
scan flop replacement, global placement, copies of the distribution
registers, scan stitching and detailed placement, and then through the clock
trees and routing to GDS. Timing is at SS with 5% OCV, the 25 ps setup
uncertainty and 10% on the typical-only memories.

Per-stage report after detailed placement (worst setup slack in ps)::

    stage   endpoints  failing  worst_ps  depth  start -> end
    rd             93        0      81.2     13  u_ctrl.pass_start -> u_pass.rd_address_b_even[6]
    mq            452        0     580.1      0  u_smp_b_odd.u_macro/rd_out[44] -> u_align_b.mq_odd[44]
    al            120        0     135.4      8  u_pass.mq_swap_b -> u_align_b.al_sample[15]
    ss            114        0      80.5     16  u_llr_window.al_llr[0] -> u_softsym.ss_soft[5]
    id            582        0      33.3     16  u_softsym.ss_soft[29] -> lane_slice[2].id_partial_b[0][12]
    nz             83        0     105.1     13  lane_slice[1].id_ideal_a[0] -> lane_slice[1].nz_noise_a[1]
    pr            790        0      27.2     19  lane_slice[2].nz_noise_a[0] -> lane_slice[3].pr_raw_product[0][11]
    ds            460        0     378.2      5  u_datapath.pr_valid -> u_accum.ds_match[1][2]
    ac           2024        0      47.5     16  u_accum.ds_match[1][0] -> context_slice[0].sum_slice[3].ac_sum[12]
    solver       3202        0      33.0      9  u_solver.u_m0.one_q[5] -> u_solver.u_m0.partial_sum[33]

The accumulate loop (stage ac) closes with 47.5 ps once 188 distribution
registers are moved into the accumulator array and 53 whose loads spread over
several contexts get 54 copies, each placed among its loads. Before the
copies, global placement read -54 ps on the same loop. The lane products
(stage pr) and the solver's first multiplier stage are the next tightest.

=================================  ==========  ============  ============
Figure                             Placement   Global route  Final
=================================  ==========  ============  ============
Setup WNS at SS (ps)               +27.2       +9.8          +10.6
Setup TNS at SS (ps)               0           0             0
Hold WNS at FF (ps)                -12.1       repaired      +9.1
Overflow                           -           0             -
Router violations                  -           -             0
Utilization (%)                    53.9        -             56.8
SLVT share of cells (%)            4.8         -             7.7
=================================  ==========  ============  ============

Hold at FF was negative before the clock trees, as expected with ideal
clocks; the tree stage repairs it with about 5,800 hold buffers, most of
them at the memory inputs and on scan hops. Clock insertion at SS is 230 ps
on clk_core and 226 ps on clk_reg, with 43.5 ps and 3.2 ps of skew over
every sink, macro clock pins included.
