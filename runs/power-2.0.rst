Release 2.0: where the workload's power goes
============================================

Sign-off's power check runs the bench's ``workload`` run on each level's
final netlist, with extracted parasitics, at the typical corner, over the
whole run (13,260 ns at 850 MHz, 11,315 ns at 1 GHz), and adds 4.0 mW for
each 256x128 SRAM and 1.2 mW for each 256x32 SRAM. A hardened partition
counts at the top at its own run's power. This record splits release 2.0's
figures (run ``release-2.0-second``, commit ``f00c32c``) by unit, register
group, clock gate and SRAM with ``make power-breakdown``
(``flow/power_breakdown.py``), which reads each level's sign-off folder
(``report.json``, ``power/instances.tsv``, ``activity/activity.tcl``) and
its final netlist. Logic cells that synthesis left without a hierarchical
name are given to the module of the nearest register or macro that they
feed; cells that feed only output ports stand as "output logic". The
tables below are the script's output, unedited. The script fails on a
missing file or figure and on any line of the power table or activity it
cannot read; it was seen to fail on a copy of NORM's folder with one
truncated table line and on one without its activity file.

Summary
-------

Energy per query row is power times 275 row cycles times the period.

===============  =========  ========  ========  ===========  ==========  =========  ============
Level            Grade      power mW  clock mW  sequential   combin.     macro mW   nJ per row
===============  =========  ========  ========  ===========  ==========  =========  ============
``attn_tile``    850 MHz    23.74     1.36      3.50         2.36        16.53      7.68
``attn_tile``    1 GHz      26.28     1.54      4.09         2.90        17.75      7.23
``attn_norm``    850 MHz    3.68      0.97      2.20         0.52        0.00       1.19
``attn_norm``    1 GHz      4.34      1.12      2.57         0.65        0.00       1.19
``sosnar_attn``  850 MHz    101.59    0.93      1.30         0.71        98.65      32.86
``sosnar_attn``  1 GHz      112.83    1.05      1.51         0.82        109.46     31.03
===============  =========  ========  ========  ===========  ==========  =========  ============

At the top the macro figure is the four tiles and NORM at their own runs'
power; the top's own cells draw 2.94 mW (850 MHz).

Largest consumers and their causes
----------------------------------

Tile (850 MHz, 14.54 mW of instances besides the 9.2 mW of fixed SRAM
figures):

- The three SRAM macros draw 7.33 mW from their Liberty views, almost all
  of it internal power at the clock pin (1.345 pJ on each edge, whether or
  not ``ce_in`` is high). Their clock runs in every cycle, while ``ce_in``
  is high for 54.5% of the workload at the key and value SRAMs and 27.2%
  at the scale SRAM. So about 3.7 mW is spent clocking idle memories.
- 2,294 of the tile's 5,628 flops have no clock gate and draw 2.99 mW. The
  largest are pipeline registers that load in every cycle although their
  value is used only under a stage valid: ``u_value.terms`` (352 flops),
  ``u_value.high_products`` and ``low_products`` (576),
  ``u_score.u_dot.products`` (256), the SRAM wrappers' ``rdata`` (272),
  ``u_query.operand`` (128) and the input register ``in_data`` (128).
  Their data toggle 0.02 to 0.13 times per cycle, the clock twice.
- The clock tree draws 1.35 mW (405 cells: 198 ``BUFx4``, 72 ``BUFx12f``,
  121 ``BUFx8``, 14 ``BUFx16f``), most of it in the leaves that drive the
  free-running flops above.
- The accumulator groups are gated and off 87% of the time, the query
  buffers 99.7%. Their 2,816 flops draw 0.49 mW.
- The lane multipliers and adders (``tile_dot``, ``tile_value``, 2.8 mW
  with their registers) switch only when their operand registers change,
  so operands held between valids cost nothing more once those registers
  are gated. Repair buffers draw 0.20 mW, hold cells 0.02 mW, spares
  0.02 mW and port buffers 0.02 mW.

NORM (850 MHz, 3.68 mW):

- 1,672 of 4,800 flops have no gate and draw 1.77 mW: the merge's input
  register ``u_merge.acc_data_q`` (448 flops, 0.46 mW) is used in about 1%
  of cycles, the output lanes' pipeline (``u_output.g_lane[*].u_lane``,
  632 flops, 0.65 mW) runs for a few cycles at each row's end, and the
  stream's input register ``u_convert.beat_data`` (256 flops, 0.32 mW) is
  used when a beat arrives (the convert's own gates are off 63 to 81% of
  the time). The partial-set registers (``set_sum_q``, ``set_max_q``,
  ``set_ref_q``, 152 flops) load once a row.
- The clock tree draws 0.96 mW (253 cells), hold cells 0.09 mW (2,544
  cells, the boundary budgets of revision 2), port buffers 0.06 mW.

Top (850 MHz, 2.94 mW of its own):

- The clock tree draws 0.93 mW, the repair buffers 0.57 mW (most of it
  the 8,100 slew buffers of the broadcast and partial buses), the
  sequencer 0.75 mW. The sequencer's skid reader ``cv_in_data`` (256 flops,
  0.32 mW) and ``word_data`` (128, 0.16 mW) load in every cycle.
- The top's level figure is 97% partitions: four tiles at 23.74 mW and NORM
  at 3.68 mW. A saving in the tile counts four times at the top.

The 1 GHz grade has the same structure; its figures scale with the clock
(the workload is 11,315 cycles against 11,276).

Breakdowns
----------

Generated by ``make power-breakdown`` and ``make power-breakdown GRADE=1g``
with ``MEASURE_SIGNOFF_DIR`` set to the release run's sign-off folder.

attn_tile
^^^^^^^^^

======  ========  =========  =======  =====  ==========  =============  ======  ===========  =========
power   internal  switching  leakage  clock  sequential  combinational  macro   workload ns  energy nJ
======  ========  =========  =======  =====  ==========  =============  ======  ===========  =========
23.742  11.483    2.640      0.419    1.357  3.497       2.357          16.530  13260.5      314.8    
======  ========  =========  =======  =====  ==========  =============  ======  ===========  =========

Sign-off's figures in mW. The instances sum to 14.542 mW; the remaining 9.200 mW are the fixed SRAM figures or the partitions at their own runs' power.

=======================  =====  ========  =========  =======  =====  =====
unit                     cells  internal  switching  leakage  total  share
=======================  =====  ========  =========  =======  =====  =====
sram_256x128             752    4.920     0.231      0.2586   5.409  37.2%
sram_256x32              77     2.317     0.012      0.1289   2.458  16.9%
tile_value               7372   1.503     0.377      0.0064   1.886  13.0%
tile_accum               8263   0.833     0.447      0.0136   1.293  8.9% 
tile_dot                 3142   0.557     0.351      0.0015   0.910  6.3% 
tile_query               1618   0.222     0.072      0.0035   0.297  2.0% 
tile_score               1097   0.223     0.063      0.0007   0.287  2.0% 
tile_queue               574    0.170     0.013      0.0006   0.184  1.3% 
attn_tile                178    0.165     0.006      0.0004   0.171  1.2% 
output logic             710    0.011     0.009      0.0001   0.021  0.1% 
tile_max                 41     0.009     0.000      0.0000   0.010  0.1% 
clock tree               405    0.486     0.864      0.0013   1.352  9.3% 
clock gates and enables  40     0.006     0.003      0.0001   0.009  0.1% 
hold cells               895    0.010     0.010      0.0000   0.019  0.1% 
spares                   289    0.018     0.000      0.0001   0.018  0.1% 
port buffers             645    0.003     0.013      0.0001   0.017  0.1% 
repair buffers           1009   0.029     0.170      0.0027   0.202  1.4% 
=======================  =====  ========  =========  =======  =====  =====

Registers by group, the largest 20: power in mW, the share of cycles with a clock edge, and data toggles per cycle and flop.

============================================  =====  =====  =======  =========
group                                         flops  mW     clocked  D toggles
============================================  =====  =====  =======  =========
``u_value.terms``                             352    0.476  1.000    0.076    
``u_value.u_accum.g_group[*].group_entries``  1792   0.464  0.127    0.122    
``u_score.u_dot.products``                    256    0.372  1.000    0.123    
``u_value.high_products``                     288    0.363  1.000    0.066    
``u_value.low_products``                      288    0.349  1.000    0.051    
``u_key_ram.rdata``                           128    0.214  1.000    0.125    
``u_query.operand``                           128    0.212  1.000    0.124    
``u_value_ram.rdata``                         128    0.193  1.000    0.081    
``in_data``                                   128    0.137  1.000    0.021    
``u_queue.weight_entry``                      60     0.061  1.000    0.006    
``u_queue.scale1_entry``                      32     0.033  1.000    0.001    
``u_queue.scale0_entry``                      32     0.033  1.000    0.001    
``u_score.block_sum``                         21     0.029  1.000    0.115    
``u_score.u_dot.partial``                     20     0.029  1.000    0.125    
``u_query.g_buffer[*].g_word[*].word``        1024   0.027  0.003    0.021    
``u_scale_ram.rdata``                         16     0.023  1.000    0.100    
``u_value.sum_shifted``                       21     0.022  1.000    0.019    
``u_value.sum``                               21     0.022  1.000    0.019    
``u_queue.rise_entry``                        20     0.021  1.000    0.000    
``u_score.term1``                             17     0.019  1.000    0.032    
============================================  =====  =====  =======  =========

Flops that no gate covers (clocked in over 98% of cycles): 2294 of 5628, 2.992 mW.

Clock tree cells by size:

=======  =====  =====
cell     count  mW   
=======  =====  =====
BUFx4    198    0.816
BUFx12f  72     0.345
BUFx8    121    0.162
BUFx16f  14     0.029
=======  =====  =====

SRAM macros: the table's power (the fixed figures come on top), the share of cycles with a clock edge, and the share of the workload with ce_in high:

=======================  ===============  =====  =======  ==========
macro                    cell             mW     clocked  ce_in high
=======================  ===============  =====  =======  ==========
``u_key_ram.u_macro``    fakeram_256x128  2.460  1.000    54.5%     
``u_scale_ram.u_macro``  fakeram7_256x32  2.424  1.000    27.2%     
``u_value_ram.u_macro``  fakeram_256x128  2.447  1.000    54.5%     
=======================  ===============  =====  =======  ==========

Clock gates, with the share of the workload during which the enable is off:

==============================================  ==========
gate                                            enable off
==============================================  ==========
``u_query.g_buffer[0].g_word[0].u_gate.u_icg``  99.7%     
``u_query.g_buffer[0].g_word[1].u_gate.u_icg``  99.7%     
``u_query.g_buffer[0].g_word[2].u_gate.u_icg``  99.7%     
``u_query.g_buffer[0].g_word[3].u_gate.u_icg``  99.7%     
``u_query.g_buffer[1].g_word[0].u_gate.u_icg``  99.7%     
``u_query.g_buffer[1].g_word[1].u_gate.u_icg``  99.7%     
``u_query.g_buffer[1].g_word[2].u_gate.u_icg``  99.7%     
``u_query.g_buffer[1].g_word[3].u_gate.u_icg``  99.7%     
``u_value.u_accum.g_group[0].u_gate.u_icg``     87.3%     
``u_value.u_accum.g_group[1].u_gate.u_icg``     87.3%     
``u_value.u_accum.g_group[2].u_gate.u_icg``     87.3%     
``u_value.u_accum.g_group[3].u_gate.u_icg``     87.3%     
``u_value.u_accum.u_data_gate.u_icg``           99.1%     
``u_value.u_set_gate.u_icg``                    99.6%     
==============================================  ==========


attn_tile-1g
^^^^^^^^^^^^

======  ========  =========  =======  =====  ==========  =============  ======  ===========  =========
power   internal  switching  leakage  clock  sequential  combinational  macro   workload ns  energy nJ
======  ========  =========  =======  =====  ==========  =============  ======  ===========  =========
26.279  13.540    3.105      0.434    1.536  4.093       2.898          17.751  11315.0      297.3    
======  ========  =========  =======  =====  ==========  =============  ======  ===========  =========

Sign-off's figures in mW. The instances sum to 17.079 mW; the remaining 9.200 mW are the fixed SRAM figures or the partitions at their own runs' power.

=======================  =====  ========  =========  =======  =====  =====
unit                     cells  internal  switching  leakage  total  share
=======================  =====  ========  =========  =======  =====  =====
sram_256x128             730    5.785     0.249      0.2586   6.293  36.8%
sram_256x32              68     2.725     0.013      0.1289   2.866  16.8%
tile_value               7359   1.783     0.440      0.0134   2.236  13.1%
tile_accum               8192   0.998     0.506      0.0167   1.520  8.9% 
tile_dot                 3107   0.666     0.416      0.0027   1.084  6.3% 
tile_query               1605   0.260     0.083      0.0035   0.346  2.0% 
tile_score               1099   0.263     0.076      0.0011   0.340  2.0% 
tile_queue               551    0.199     0.015      0.0005   0.215  1.3% 
attn_tile                178    0.194     0.007      0.0004   0.201  1.2% 
output logic             807    0.019     0.017      0.0004   0.037  0.2% 
tile_max                 47     0.011     0.001      0.0001   0.012  0.1% 
clock tree               294    0.538     0.991      0.0011   1.530  9.0% 
clock gates and enables  41     0.007     0.002      0.0000   0.009  0.1% 
hold cells               831    0.011     0.011      0.0000   0.022  0.1% 
spares                   289    0.021     0.000      0.0001   0.021  0.1% 
port buffers             645    0.004     0.016      0.0001   0.020  0.1% 
repair buffers           1299   0.058     0.263      0.0060   0.327  1.9% 
=======================  =====  ========  =========  =======  =====  =====

Registers by group, the largest 20: power in mW, the share of cycles with a clock edge, and data toggles per cycle and flop.

============================================  =====  =====  =======  =========
group                                         flops  mW     clocked  D toggles
============================================  =====  =====  =======  =========
``u_value.terms``                             352    0.559  1.000    0.076    
``u_value.u_accum.g_group[*].group_entries``  1792   0.543  0.126    0.122    
``u_score.u_dot.products``                    256    0.437  1.000    0.123    
``u_value.high_products``                     288    0.427  1.000    0.065    
``u_value.low_products``                      288    0.410  1.000    0.051    
``u_key_ram.rdata``                           128    0.250  1.000    0.125    
``u_query.operand``                           128    0.247  1.000    0.124    
``u_value_ram.rdata``                         128    0.217  1.000    0.081    
``in_data``                                   128    0.162  1.000    0.021    
``u_queue.weight_entry``                      60     0.072  1.000    0.006    
``u_queue.scale1_entry``                      32     0.039  1.000    0.001    
``u_queue.scale0_entry``                      32     0.039  1.000    0.001    
``u_score.block_sum``                         21     0.034  1.000    0.115    
``u_score.u_dot.partial``                     20     0.034  1.000    0.125    
``u_query.g_buffer[*].g_word[*].word``        1024   0.031  0.003    0.021    
``u_scale_ram.rdata``                         16     0.028  1.000    0.100    
``u_value.sum_shifted``                       21     0.026  1.000    0.019    
``u_value.sum``                               21     0.026  1.000    0.019    
``u_queue.rise_entry``                        20     0.025  1.000    0.000    
``u_score.term1``                             17     0.022  1.000    0.032    
============================================  =====  =====  =======  =========

Flops that no gate covers (clocked in over 98% of cycles): 2294 of 5628, 3.504 mW.

Clock tree cells by size:

=======  =====  =====
cell     count  mW   
=======  =====  =====
BUFx8    245    1.185
BUFx12f  26     0.292
BUFx16f  14     0.042
BUFx4    9      0.010
=======  =====  =====

SRAM macros: the table's power (the fixed figures come on top), the share of cycles with a clock edge, and the share of the workload with ce_in high:

=======================  ===============  =====  =======  ==========
macro                    cell             mW     clocked  ce_in high
=======================  ===============  =====  =======  ==========
``u_key_ram.u_macro``    fakeram_256x128  2.869  1.000    54.3%     
``u_scale_ram.u_macro``  fakeram7_256x32  2.827  1.000    27.1%     
``u_value_ram.u_macro``  fakeram_256x128  2.855  1.000    54.3%     
=======================  ===============  =====  =======  ==========

Clock gates, with the share of the workload during which the enable is off:

==============================================  ==========
gate                                            enable off
==============================================  ==========
``u_query.g_buffer[0].g_word[0].u_gate.u_icg``  99.7%     
``u_query.g_buffer[0].g_word[1].u_gate.u_icg``  99.7%     
``u_query.g_buffer[0].g_word[2].u_gate.u_icg``  99.7%     
``u_query.g_buffer[0].g_word[3].u_gate.u_icg``  99.7%     
``u_query.g_buffer[1].g_word[0].u_gate.u_icg``  99.7%     
``u_query.g_buffer[1].g_word[1].u_gate.u_icg``  99.7%     
``u_query.g_buffer[1].g_word[2].u_gate.u_icg``  99.7%     
``u_query.g_buffer[1].g_word[3].u_gate.u_icg``  99.7%     
``u_value.u_accum.g_group[0].u_gate.u_icg``     87.4%     
``u_value.u_accum.g_group[1].u_gate.u_icg``     87.4%     
``u_value.u_accum.g_group[2].u_gate.u_icg``     87.4%     
``u_value.u_accum.g_group[3].u_gate.u_icg``     87.4%     
``u_value.u_accum.u_data_gate.u_icg``           99.1%     
``u_value.u_set_gate.u_icg``                    99.6%     
==============================================  ==========


attn_norm
^^^^^^^^^

=====  ========  =========  =======  =====  ==========  =============  =====  ===========  =========
power  internal  switching  leakage  clock  sequential  combinational  macro  workload ns  energy nJ
=====  ========  =========  =======  =====  ==========  =============  =====  ===========  =========
3.682  2.688     0.966      0.028    0.968  2.196       0.517          0.000  13260.5      48.8     
=====  ========  =========  =======  =====  ==========  =============  =====  ===========  =========

Sign-off's figures in mW. The instances sum to 3.682 mW; the remaining -0.000 mW are the fixed SRAM figures or the partitions at their own runs' power.

=======================  =====  ========  =========  =======  =====  =====
unit                     cells  internal  switching  leakage  total  share
=======================  =====  ========  =========  =======  =====  =====
norm_convert             3213   0.729     0.170      0.0040   0.902  24.5%
norm_merge               8584   0.711     0.039      0.0138   0.764  20.8%
norm_bf16_lane           4594   0.659     0.030      0.0031   0.692  18.8%
norm_reciprocal          386    0.074     0.001      0.0004   0.076  2.1% 
norm_output              557    0.056     0.002      0.0010   0.059  1.6% 
output logic             776    0.007     0.007      0.0002   0.014  0.4% 
clock tree               253    0.369     0.592      0.0011   0.962  26.1%
clock gates and enables  38     0.006     0.002      0.0001   0.008  0.2% 
hold cells               2544   0.028     0.065      0.0001   0.093  2.5% 
spares                   238    0.015     0.000      0.0001   0.015  0.4% 
port buffers             1269   0.028     0.030      0.0001   0.058  1.6% 
repair buffers           739    0.006     0.029      0.0045   0.039  1.1% 
=======================  =====  ========  =========  =======  =====  =====

Registers by group, the largest 20: power in mW, the share of cycles with a clock edge, and data toggles per cycle and flop.

===========================================  =====  =====  =======  =========
group                                        flops  mW     clocked  D toggles
===========================================  =====  =====  =======  =========
``u_merge.acc_data_q``                       448    0.455  1.000    0.008    
``u_convert.beat_data``                      256    0.321  1.000    0.076    
``u_output.g_lane[*].u_lane.product_4``      128    0.131  1.000    0.010    
``u_output.g_lane[*].u_lane.magnitude_1``    120    0.125  1.000    0.007    
``u_output.g_lane[*].u_lane.lower_3``        96     0.098  1.000    0.009    
``u_output.g_lane[*].u_lane.upper_3``        96     0.098  1.000    0.010    
``u_convert.first_data``                     256    0.092  0.187    0.076    
``u_convert.second_data``                    256    0.091  0.187    0.076    
``u_convert.out_data``                       128    0.084  0.373    0.078    
``u_merge.set_sum_q``                        84     0.084  1.000    0.000    
``u_convert.shifted_data``                   128    0.079  0.373    0.063    
``u_output.g_lane[*].u_lane.significand_2``  64     0.067  1.000    0.009    
``u_merge.g_group[*].group_entries``         1920   0.046  0.009    0.007    
``u_output.g_lane[*].u_lane.exponent_4``     40     0.041  1.000    0.007    
``u_output.g_lane[*].u_lane.exponent_3``     40     0.041  1.000    0.007    
``u_merge.set_max_q``                        36     0.037  1.000    0.000    
``u_merge.set_ref_q``                        32     0.033  1.000    0.000    
``u_reciprocal.remainder``                   23     0.023  1.000    0.006    
``u_reciprocal.divisor``                     23     0.023  1.000    0.000    
``u_merge.merged_sum``                       23     0.023  1.000    0.000    
===========================================  =====  =====  =======  =========

Flops that no gate covers (clocked in over 98% of cycles): 1672 of 4800, 1.771 mW.

Clock tree cells by size:

=======  =====  =====
cell     count  mW   
=======  =====  =====
BUFx8    186    0.743
BUFx12f  48     0.169
BUFx16f  14     0.037
BUFx4    4      0.010
BUFx6f   1      0.004
=======  =====  =====

Clock gates, with the share of the workload during which the enable is off:

==========================================  ==========
gate                                        enable off
==========================================  ==========
``u_convert.u_first_gate.u_icg``            81.3%     
``u_convert.u_out_gate.u_icg``              62.7%     
``u_convert.u_second_gate.u_icg``           81.3%     
``u_convert.u_word_gate.u_icg``             62.7%     
``u_merge.g_group[0].u_group_gate.u_icg``   99.1%     
``u_merge.g_group[1].u_group_gate.u_icg``   99.1%     
``u_merge.g_group[2].u_group_gate.u_icg``   99.1%     
``u_merge.g_group[3].u_group_gate.u_icg``   99.1%     
``u_merge.u_row_gate.u_icg``                99.6%     
``u_output.g_slice[0].u_slice_gate.u_icg``  99.1%     
``u_output.g_slice[1].u_slice_gate.u_icg``  99.1%     
``u_output.g_slice[2].u_slice_gate.u_icg``  99.1%     
``u_output.g_slice[3].u_slice_gate.u_icg``  99.1%     
==========================================  ==========


attn_norm-1g
^^^^^^^^^^^^

=====  ========  =========  =======  =====  ==========  =============  =====  ===========  =========
power  internal  switching  leakage  clock  sequential  combinational  macro  workload ns  energy nJ
=====  ========  =========  =======  =====  ==========  =============  =====  ===========  =========
4.344  3.158     1.146      0.039    1.123  2.574       0.646          0.000  11315.0      49.1     
=====  ========  =========  =======  =====  ==========  =============  =====  ===========  =========

Sign-off's figures in mW. The instances sum to 4.344 mW; the remaining 0.000 mW are the fixed SRAM figures or the partitions at their own runs' power.

=======================  =====  ========  =========  =======  =====  =====
unit                     cells  internal  switching  leakage  total  share
=======================  =====  ========  =========  =======  =====  =====
norm_convert             3139   0.858     0.189      0.0057   1.053  24.2%
norm_merge               8226   0.835     0.044      0.0166   0.896  20.6%
norm_bf16_lane           4631   0.775     0.034      0.0050   0.815  18.8%
norm_reciprocal          385    0.087     0.001      0.0003   0.089  2.0% 
norm_output              594    0.066     0.002      0.0011   0.069  1.6% 
output logic             894    0.009     0.011      0.0010   0.021  0.5% 
clock tree               288    0.416     0.698      0.0011   1.115  25.7%
clock gates and enables  39     0.007     0.003      0.0001   0.009  0.2% 
hold cells               2579   0.038     0.079      0.0001   0.118  2.7% 
spares                   238    0.018     0.000      0.0001   0.018  0.4% 
port buffers             1270   0.034     0.035      0.0001   0.069  1.6% 
repair buffers           1703   0.016     0.049      0.0082   0.073  1.7% 
=======================  =====  ========  =========  =======  =====  =====

Registers by group, the largest 20: power in mW, the share of cycles with a clock edge, and data toggles per cycle and flop.

===========================================  =====  =====  =======  =========
group                                        flops  mW     clocked  D toggles
===========================================  =====  =====  =======  =========
``u_merge.acc_data_q``                       448    0.535  1.000    0.008    
``u_convert.beat_data``                      256    0.375  1.000    0.076    
``u_output.g_lane[*].u_lane.product_4``      128    0.153  1.000    0.010    
``u_output.g_lane[*].u_lane.magnitude_1``    120    0.146  1.000    0.007    
``u_output.g_lane[*].u_lane.lower_3``        96     0.115  1.000    0.009    
``u_output.g_lane[*].u_lane.upper_3``        96     0.115  1.000    0.010    
``u_convert.first_data``                     256    0.108  0.186    0.076    
``u_convert.second_data``                    256    0.106  0.186    0.076    
``u_merge.set_sum_q``                        84     0.098  1.000    0.000    
``u_convert.out_data``                       128    0.098  0.371    0.077    
``u_convert.shifted_data``                   128    0.092  0.371    0.063    
``u_output.g_lane[*].u_lane.significand_2``  64     0.077  1.000    0.009    
``u_merge.g_group[*].group_entries``         1920   0.053  0.009    0.007    
``u_output.g_lane[*].u_lane.exponent_4``     40     0.048  1.000    0.007    
``u_output.g_lane[*].u_lane.exponent_3``     40     0.048  1.000    0.007    
``u_merge.set_max_q``                        36     0.044  1.000    0.000    
``u_merge.set_ref_q``                        32     0.039  1.000    0.000    
``u_reciprocal.remainder``                   23     0.027  1.000    0.006    
``u_reciprocal.divisor``                     23     0.027  1.000    0.000    
``u_merge.merged_sum``                       23     0.027  1.000    0.000    
===========================================  =====  =====  =======  =========

Flops that no gate covers (clocked in over 98% of cycles): 1672 of 4800, 2.078 mW.

Clock tree cells by size:

=======  =====  =====
cell     count  mW   
=======  =====  =====
BUFx8    151    0.470
BUFx4    81     0.470
BUFx12f  41     0.122
BUFx16f  14     0.047
BUFx6f   1      0.005
=======  =====  =====

Clock gates, with the share of the workload during which the enable is off:

==========================================  ==========
gate                                        enable off
==========================================  ==========
``u_convert.u_first_gate.u_icg``            81.4%     
``u_convert.u_out_gate.u_icg``              62.9%     
``u_convert.u_second_gate.u_icg``           81.4%     
``u_convert.u_word_gate.u_icg``             62.9%     
``u_merge.g_group[0].u_group_gate.u_icg``   99.1%     
``u_merge.g_group[1].u_group_gate.u_icg``   99.1%     
``u_merge.g_group[2].u_group_gate.u_icg``   99.1%     
``u_merge.g_group[3].u_group_gate.u_icg``   99.1%     
``u_merge.u_row_gate.u_icg``                99.6%     
``u_output.g_slice[0].u_slice_gate.u_icg``  99.1%     
``u_output.g_slice[1].u_slice_gate.u_icg``  99.1%     
``u_output.g_slice[2].u_slice_gate.u_icg``  99.1%     
``u_output.g_slice[3].u_slice_gate.u_icg``  99.1%     
==========================================  ==========


sosnar_attn
^^^^^^^^^^^

=======  ========  =========  =======  =====  ==========  =============  ======  ===========  =========
power    internal  switching  leakage  clock  sequential  combinational  macro   workload ns  energy nJ
=======  ========  =========  =======  =====  ==========  =============  ======  ===========  =========
101.593  1.880     1.037      0.026    0.934  1.296       0.714          98.649  13260.5      1347.2   
=======  ========  =========  =======  =====  ==========  =============  ======  ===========  =========

Sign-off's figures in mW. The instances sum to 2.944 mW; the remaining 98.649 mW are the fixed SRAM figures or the partitions at their own runs' power.

=======================  =====  ========  =========  =======  =====  =====
unit                     cells  internal  switching  leakage  total  share
=======================  =====  ========  =========  =======  =====  =====
top_sequencer            1260   0.687     0.060      0.0018   0.749  25.4%
top_rx_skid              541    0.178     0.021      0.0015   0.201  6.8% 
top_bc_station           601    0.122     0.011      0.0017   0.134  4.6% 
top_partial_station      1420   0.076     0.011      0.0021   0.088  3.0% 
top_core_regs            311    0.085     0.000      0.0003   0.085  2.9% 
top_tx_station           2044   0.029     0.002      0.0039   0.035  1.2% 
top_ahb_slave            166    0.031     0.000      0.0002   0.031  1.1% 
output logic             755    0.006     0.021      0.0005   0.028  0.9% 
attn_norm                855    0.003     0.012      0.0000   0.016  0.5% 
sync_2ff                 23     0.008     0.000      0.0000   0.008  0.3% 
attn_tile                599    0.002     0.006      0.0000   0.008  0.3% 
reset_sync               6      0.003     0.000      0.0000   0.003  0.1% 
clock tree               337    0.445     0.481      0.0013   0.927  31.5%
clock gates and enables  16     0.006     0.001      0.0000   0.007  0.2% 
hold cells               555    0.012     0.009      0.0000   0.021  0.7% 
spares                   204    0.011     0.000      0.0001   0.012  0.4% 
port buffers             581    0.010     0.013      0.0003   0.024  0.8% 
repair buffers           9300   0.167     0.388      0.0126   0.567  19.3%
=======================  =====  ========  =========  =======  =====  =====

Registers by group, the largest 20: power in mW, the share of cycles with a clock edge, and data toggles per cycle and flop.

=================================  =====  =====  =======  =========
group                              flops  mW     clocked  D toggles
=================================  =====  =====  =======  =========
``u_sequencer.cv_in_data``         256    0.322  1.000    0.076    
``u_rx.g_entry[*].stored``         524    0.193  0.187    0.077    
``u_sequencer.word_data``          128    0.161  1.000    0.078    
``g_branch[*].u_station.bc_data``  512    0.117  0.100    0.078    
``u_sequencer.stage_data``         128    0.085  0.373    0.078    
``u_sequencer.line_info``          42     0.045  1.000    0.022    
``u_regs.ack_rdata``               32     0.034  1.000    0.000    
``u_regs.rows``                    32     0.034  1.000    0.000    
``u_partial.acc_data``             448    0.030  0.033    0.008    
``u_sequencer.value_pointer``      24     0.025  1.000    0.002    
``u_sequencer.key_pointer``        24     0.025  1.000    0.002    
``u_ahb.ahb_hrdata``               32     0.020  0.588    0.000    
``u_partial.line_index``           12     0.013  1.000    0.007    
``u_sequencer.line_valid``         7      0.012  1.000    0.186    
``u_regs.error_info``              11     0.012  1.000    0.000    
``u_tx.g_entry[*].stored``         1024   0.010  0.004    0.002    
``u_partial.tile_beat``            8      0.009  1.000    0.003    
``u_sequencer.word_scale``         8      0.008  1.000    0.013    
``u_tx.tx_data``                   256    0.005  0.009    0.004    
``u_partial.tile_pull``            4      0.004  1.000    0.008    
=================================  =====  =====  =======  =========

Flops that no gate covers (clocked in over 98% of cycles): 670 of 3873, 0.794 mW.

Clock tree cells by size:

=======  =====  =====
cell     count  mW   
=======  =====  =====
BUFx12f  92     0.375
BUFx4    124    0.339
BUFx8    105    0.176
BUFx16f  16     0.038
=======  =====  =====

Clock gates, with the share of the workload during which the enable is off:

======================================  ==========
gate                                    enable off
======================================  ==========
``g_branch[0].u_station.u_gate.u_icg``  90.0%     
``g_branch[1].u_station.u_gate.u_icg``  90.0%     
``g_branch[2].u_station.u_gate.u_icg``  90.0%     
``g_branch[3].u_station.u_gate.u_icg``  90.0%     
``u_partial.u_gate_acc.u_icg``          96.7%     
``u_partial.u_gate_set.u_icg``          99.6%     
``u_rx.g_entry[0].u_gate.u_icg``        81.3%     
``u_rx.g_entry[1].u_gate.u_icg``        81.3%     
``u_sequencer.u_gate_stage.u_icg``      62.7%     
``u_tx.g_entry[0].u_gate.u_icg``        99.6%     
``u_tx.g_entry[1].u_gate.u_icg``        99.6%     
``u_tx.g_entry[2].u_gate.u_icg``        99.6%     
``u_tx.g_entry[3].u_gate.u_icg``        99.6%     
``u_tx.u_gate_output.u_icg``            99.1%     
======================================  ==========


sosnar_attn-1g
^^^^^^^^^^^^^^

=======  ========  =========  =======  =====  ==========  =============  =======  ===========  =========
power    internal  switching  leakage  clock  sequential  combinational  macro    workload ns  energy nJ
=======  ========  =========  =======  =====  ==========  =============  =======  ===========  =========
112.835  2.182     1.166      0.029    1.051  1.509       0.817          109.458  11315.0      1276.7   
=======  ========  =========  =======  =====  ==========  =============  =======  ===========  =========

Sign-off's figures in mW. The instances sum to 3.377 mW; the remaining 109.458 mW are the fixed SRAM figures or the partitions at their own runs' power.

=======================  =====  ========  =========  =======  =====  =====
unit                     cells  internal  switching  leakage  total  share
=======================  =====  ========  =========  =======  =====  =====
top_sequencer            1237   0.807     0.070      0.0018   0.879  26.0%
top_rx_skid              540    0.209     0.025      0.0015   0.235  7.0% 
top_bc_station           597    0.142     0.011      0.0017   0.155  4.6% 
top_partial_station      1418   0.089     0.012      0.0020   0.103  3.0% 
top_core_regs            314    0.100     0.000      0.0003   0.100  3.0% 
top_tx_station           2083   0.034     0.002      0.0039   0.040  1.2% 
output logic             655    0.015     0.020      0.0003   0.035  1.0% 
top_ahb_slave            165    0.031     0.000      0.0001   0.031  0.9% 
attn_norm                855    0.004     0.015      0.0000   0.019  0.6% 
attn_tile                600    0.002     0.007      0.0000   0.009  0.3% 
sync_2ff                 23     0.009     0.000      0.0000   0.009  0.3% 
reset_sync               6      0.004     0.000      0.0000   0.004  0.1% 
clock tree               315    0.500     0.530      0.0014   1.032  30.6%
clock gates and enables  19     0.007     0.002      0.0000   0.008  0.2% 
hold cells               467    0.012     0.010      0.0000   0.022  0.6% 
spares                   204    0.013     0.000      0.0001   0.013  0.4% 
port buffers             581    0.012     0.014      0.0003   0.026  0.8% 
repair buffers           9257   0.193     0.449      0.0152   0.657  19.5%
=======================  =====  ========  =========  =======  =====  =====

Registers by group, the largest 20: power in mW, the share of cycles with a clock edge, and data toggles per cycle and flop.

=================================  =====  =====  =======  =========
group                              flops  mW     clocked  D toggles
=================================  =====  =====  =======  =========
``u_sequencer.cv_in_data``         256    0.377  1.000    0.076    
``u_rx.g_entry[*].stored``         524    0.226  0.186    0.076    
``u_sequencer.word_data``          128    0.189  1.000    0.077    
``g_branch[*].u_station.bc_data``  512    0.137  0.100    0.077    
``u_sequencer.stage_data``         128    0.099  0.371    0.077    
``u_sequencer.line_info``          42     0.053  1.000    0.022    
``u_regs.ack_rdata``               32     0.040  1.000    0.000    
``u_regs.rows``                    32     0.040  1.000    0.000    
``u_partial.acc_data``             448    0.036  0.033    0.008    
``u_sequencer.value_pointer``      24     0.030  1.000    0.002    
``u_sequencer.key_pointer``        24     0.030  1.000    0.002    
``u_ahb.ahb_hrdata``               32     0.020  0.500    0.000    
``u_partial.line_index``           12     0.015  1.000    0.007    
``u_regs.error_info``              11     0.014  1.000    0.000    
``u_sequencer.line_valid``         7      0.013  1.000    0.185    
``u_tx.g_entry[*].stored``         1024   0.011  0.004    0.002    
``u_partial.tile_beat``            8      0.010  1.000    0.003    
``u_sequencer.word_scale``         8      0.010  1.000    0.013    
``u_tx.tx_data``                   256    0.006  0.009    0.004    
``u_partial.pull_count``           4      0.005  1.000    0.007    
=================================  =====  =====  =======  =========

Flops that no gate covers (clocked in over 98% of cycles): 670 of 3873, 0.931 mW.

Clock tree cells by size:

=======  =====  =====
cell     count  mW   
=======  =====  =====
BUFx8    123    0.499
BUFx12f  115    0.379
BUFx4    61     0.107
BUFx16f  16     0.047
=======  =====  =====

Clock gates, with the share of the workload during which the enable is off:

======================================  ==========
gate                                    enable off
======================================  ==========
``g_branch[0].u_station.u_gate.u_icg``  90.0%     
``g_branch[1].u_station.u_gate.u_icg``  90.0%     
``g_branch[2].u_station.u_gate.u_icg``  90.0%     
``g_branch[3].u_station.u_gate.u_icg``  90.0%     
``u_partial.u_gate_acc.u_icg``          96.7%     
``u_partial.u_gate_set.u_icg``          99.6%     
``u_rx.g_entry[0].u_gate.u_icg``        81.4%     
``u_rx.g_entry[1].u_gate.u_icg``        81.4%     
``u_sequencer.u_gate_stage.u_icg``      62.9%     
``u_tx.g_entry[0].u_gate.u_icg``        99.6%     
``u_tx.g_entry[1].u_gate.u_icg``        99.6%     
``u_tx.g_entry[2].u_gate.u_icg``        99.6%     
``u_tx.g_entry[3].u_gate.u_icg``        99.6%     
``u_tx.u_gate_output.u_icg``            99.1%     
======================================  ==========
