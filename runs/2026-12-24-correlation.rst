Extraction correlation with sign-off
====================================

At release 1.1 the flow's final timing of the top read its long wires
lighter than sign-off did. On the register read return from
``u_regs.group_hop[116]`` to ``u_regs.centre_read_result[20]`` the flow read
+13.2 ps at SS where sign-off read -2.45 ps (run ``rel12``), and the top's
ECO made up for it with 15 ps of extra setup uncertainty on
``u_regs.centre_read_result*/CLK``. This record finds the cause on run
``rel13``'s final databases, and brings the flow's final slack to within
3 ps of sign-off's at the 20 worst setup ends at SS and the 20 worst hold
ends at FF, for each level and mode, but for one end.

Cause
-----

Sign-off extracts in OpenROAD with its own extractor. It reads the flow's
final DEF, sets the kit's cut resistances (17.2 ohm on V1 to V3, 11.8 on V4
and V5, 8.2 on V6 and V7, 6.3 on V8 and V9), takes model 0 of
``rcx_patterns.rules`` and writes one SPEF, which serves SS, TT and FF
alike (the three files are the same). The flow extracted in the router,
whose extractor is an engine of its own, with the same rules file.

Each candidate was tried on ``rel13``'s top and held against sign-off's
SPEF:

- Rules file and model. Both read ``rcx_patterns.rules``, which holds one
  model. Naming the file or the model in the router changed nothing.
- Cut resistances. The router's session takes the kit's via resistances
  from the platform's ``setRC.tcl``, and setting sign-off's on its cut
  layers changed nothing.
- Corner scaling, coupling threshold and reach. Sign-off scales nothing,
  and both keep couplings over 0.1 fF. ``-cc_model 10``,
  ``-context_depth 5`` and ``-coupling_threshold 0.1`` gave the router's
  own result again, and smaller reaches moved it further from sign-off's.
- The DEF round trip. The router extracting the flow's final DEF gave the
  same parasitics as from its own database, and OpenROAD extracting that
  DEF gave sign-off's SPEF byte for byte.
- The extractor. The router's older engine versions
  put the sum of the Elmore delays at 0.992 of
  sign-off's, against 0.982 for the current one, and their capacitance no
  nearer. This is the cause.

The router's engine reads less coupling between the same two wires on M6,
the top's long horizontal layer, and more capacitance on short M2 wires:

.. list-table::
   :header-rows: 1

   * - Nets (rel13 top)
     - Capacitance, flow over sign-off
     - Coupling, flow over sign-off
   * - 756 nets with 90% of their wire on M6
     - 0.968
     - 0.868
   * - 924 nets mostly on M4
     - 1.057
     - 0.878
   * - 557 nets mostly on M2
     - 1.208
     - 0.997
   * - 300 longest signal nets
     - 1.040 (median)
     - 0.881 (median)
   * - four repeater nets of the read return path
     - 0.945 to 0.971
     - 0.812 to 0.875

On the read return path the four long repeater nets (``net11523``,
``net13389``, ``net14403``, ``net4805``, 70 to 115 um of wire, three
quarters of it or more on M6) read 2.9 to 5.5% less capacitance in the
flow, and the path read +65.10 ps in the flow against +52.69 ps at
sign-off. The flow's timing session with sign-off's
SPEF read +52.20 ps.

With the extraction equal, three ends of the tile still read up to 5.5 ps
worse in the flow. The router times the inputs of a gate that carry one
signal as switching together, which added 4.6 ps to one ``OA331x1`` arc of
``u_cordic.g_stage[1].x_next[18]``. Sign-off's timer takes them one at a
time.

Fix
---

The finish and ECO stages of both levels now call ``extract_final`` from
``flow/common/stage.tcl``. It writes the layout as LEF from the router's
database beside the final DEF, runs OpenROAD on them with sign-off's
settings (``extract_as_signoff``), reads the SPEF at SS and FF, and sources
the router's timing settings. The extractor's command and the settings
file, ``tools/router_timing.tcl``, come from
``tools/correlation.mk``, and a stage without them stops with a message
that names that file. The extraction takes 46 s and 1.2 GB at the top and
12 s at the tile. On ``rel13``'s final databases it gives sign-off's SPEF
byte for byte at both levels.

The check
---------

``make correlation`` times each level's final database and SPEF as the
finish does, in both modes, and lists the flow's slack beside sign-off's at
sign-off's 20 worst setup ends at SS and 20 worst hold ends at FF, from
``timing/MODE/CORNER/sta.tsv`` of sign-off's output. It fails where an end
differs by more than 3 ps, where sign-off's facts are missing, cut short or
hold a line that is no slack line, and where the flow has no such end or
no timed path to it. ``make correlation-bad`` shows it failing on the three
bad inputs of ``tests/cases/correlation``. To check another run's layouts,
give ``BUILD`` and ``CORRELATION_SIGNOFF``.

Results on rel13
----------------

The differences are the flow's slack less sign-off's, in ps, so a positive
one is an optimistic flow.

.. list-table::
   :header-rows: 1

   * - Level and mode
     - Before, setup
     - Before, hold
     - Before, over 3 ps
     - After, setup
     - After, hold
     - After, over 3 ps
   * - drx_tile func
     - -9.69 to -2.56
     - +0.04 to +3.36
     - 23 of 40
     - -0.14 to +0.02
     - -0.01 to +2.85
     - 0
   * - drx_tile shift
     - -6.01 to -3.61
     - +0.04 to +3.36
     - 26 of 40
     - -0.48 to -0.36
     - -0.01 to +2.85
     - 0
   * - drx_top func
     - -17.06 to +15.50
     - -0.23 to +4.68
     - 25 of 40
     - -2.52 to +0.21
     - -0.02 to +0.90
     - 0
   * - drx_top shift
     - -67.51 to -5.24
     - -0.23 to +4.68
     - 31 of 40
     - -51.18 to -2.45
     - -0.02 to +0.90
     - 1

The new extraction alone brought the tile's functional setup to
-5.54 to +0.02 ps, with three ends over 3 ps, and the top's shift setup to
nine ends over. The timing setting closed the rest but for one.

The one end over is ``scan_out[516]`` in the top's shift mode, at
5493.15 ps in the flow against 5544.32 ps at sign-off. Its output delay
counts from the clock at the register nearest the mean arrival. The router
times that register's clock as a capturing clock, early for setup and late
for hold, and sign-off's timer takes it late for setup and early for hold,
so every output with such a budget reads worse in the flow: by 51 ps in
setup here, and by 24 ps in hold at ``out_data``. No setting of the router
was found for it, and the check keeps failing on it.

The tables after the fix, as ``make correlation`` wrote them:

.. code-block:: text

   drx_tile func: the flow's slack beside sign-off's, limit 3.0 ps

   check rank end                                                                       sign-off      flow    diff
   setup    1 g_lane[0].u_lane.u_cordic.g_stage[17].x_next[19]$_DFF_P_/D                   30.95     30.90   -0.05
   setup    2 g_lane[0].u_lane.u_cordic.g_stage[3].y_next[19]$_DFF_P_/D                    31.39     31.36   -0.03
   setup    3 g_lane[0].u_lane.u_cic.g_rail[0].g_comb[0].low_diff[20]$_DFF_P_/D            31.57     31.56   -0.00
   setup    4 g_lane[0].u_lane.u_cordic.g_stage[1].y_next[19]$_DFF_P_/D                    32.36     32.38    0.02
   setup    5 g_lane[0].u_lane.u_farrow.horner_part[2][29]$_DFF_P_/D                       32.49     32.42   -0.06
   setup    6 g_lane[0].u_lane.u_farrow.horner_part[0][30]$_DFF_P_/D                       32.93     32.89   -0.04
   setup    7 g_lane[0].u_lane.u_cic.g_rail[1].int_high[2][20]$_DFF_P_/D                   34.08     34.06   -0.01
   setup    8 g_lane[0].u_lane.u_farrow.horner_triple[26]$_DFF_P_/D                        34.09     34.07   -0.02
   setup    9 g_lane[0].u_lane.u_cic.g_rail[0].g_comb[0].high_diff[19]$_DFF_P_/D           34.67     34.67    0.00
   setup   10 g_lane[0].u_lane.u_farrow.horner_part[1][30]$_DFF_P_/D                       35.95     35.88   -0.07
   setup   11 g_lane[0].u_lane.u_cordic.g_stage[16].x_next[17]$_DFF_P_/D                   36.10     36.06   -0.04
   setup   12 g_lane[0].u_lane.u_farrow.horner_part[2][30]$_DFF_P_/D                       36.18     36.12   -0.06
   setup   13 g_lane[0].u_lane.u_cordic.g_stage[0].y_next[19]$_DFF_P_/D                    36.61     36.60   -0.02
   setup   14 g_lane[0].u_lane.u_cic.g_rail[0].int_high[3][15]$_DFF_P_/D                   37.18     37.10   -0.09
   setup   15 g_lane[0].u_lane.u_cordic.g_stage[5].x_next[19]$_DFF_P_/D                    37.20     37.19   -0.02
   setup   16 g_lane[0].u_lane.u_farrow.g_sum[1].part[1][16]$_DFF_P_/D                     37.35     37.22   -0.14
   setup   17 g_lane[0].u_lane.u_cordic.g_stage[4].y_next[19]$_DFF_P_/D                    37.63     37.52   -0.11
   setup   18 g_lane[0].u_lane.u_cordic.g_stage[15].y_next[19]$_DFF_P_/D                   37.72     37.63   -0.09
   setup   19 g_lane[0].u_lane.u_cordic.g_stage[1].x_next[18]$_DFF_P_/D                    38.43     38.38   -0.05
   setup   20 g_lane[0].u_lane.u_cordic.g_stage[3].x_next[19]$_DFF_P_/D                    38.70     38.66   -0.03
   hold     1 g_lane[0].u_lane.u_cic.g_rail[0].int_low[0][19]$_DFF_P_/SI                    6.93      9.78    2.85
   hold     2 g_lane[0].u_lane.u_cic.g_rail[0].int_carry[0]$_DFF_P_/SI                      7.12      9.97    2.85
   hold     3 g_lane[0].u_lane.u_cordic.mixer_i[14]$_DFF_P_/SI                              7.59     10.43    2.85
   hold     4 g_lane[0].u_lane.u_cic.g_rail[0].int_low[2][18]$_DFF_P_/SI                    7.84     10.69    2.85
   hold     5 g_lane[0].u_lane.u_cic.g_rail[0].g_comb[0].low_state[1][18]$_DFF_P_/SI        8.24     11.07    2.83
   hold     6 g_lane[0].u_lane.u_cic.g_rail[0].int_high[0][17]$_DFF_P_/SI                   8.56     11.38    2.82
   hold     7 g_lane[0].u_lane.u_cic.g_rail[0].int_high[0][1]$_DFF_P_/SI                    8.62     11.44    2.83
   hold     8 g_lane[0].u_lane.u_cic.g_rail[0].g_comb[0].low_state[0][19]$_DFF_P_/SI        8.66     11.49    2.83
   hold     9 gate_in$_DFF_P_/D                                                             8.84     11.68    2.84
   hold    10 g_lane[0].u_lane.u_cic.g_rail[0].int_carry[2]$_DFF_P_/SI                      8.94     11.78    2.85
   hold    11 g_lane[0].u_lane.u_cic.g_rail[0].g_comb[0].low_state[3][19]$_DFF_P_/SI        9.03     11.86    2.83
   hold    12 g_lane[0].u_lane.u_farrow.g_sum[1].high[18]$_DFF_P_/SI                        9.07      9.05   -0.01
   hold    13 g_lane[0].u_lane.u_cic.g_rail[0].int_high[0][10]$_DFF_P_/SI                   9.22     12.03    2.82
   hold    14 g_lane[0].u_lane.sample[2]$_DFF_P_/D                                          9.28     12.10    2.82
   hold    15 g_lane[0].u_lane.u_cic.g_rail[0].int_high[1][0]$_DFF_P_/SI                    9.39     12.22    2.83
   hold    16 g_lane[0].u_lane.u_nco.g_coil[0].offset_shadow_value[14]$_DFF_P_/SI           9.49      9.50    0.01
   hold    17 g_lane[0].u_lane.u_cic.g_rail[0].int_high[0][5]$_DFF_P_/SI                    9.50     12.33    2.83
   hold    18 g_lane[0].u_lane.u_farrow.g_coil[2].g_queue[3].entry[31]$_DFF_P_/D            9.67      9.68    0.00
   hold    19 g_lane[0].u_lane.u_farrow.g_coil[1].g_queue[4].entry[14]$_DFF_P_/SI           9.69      9.68   -0.01
   hold    20 g_lane[0].u_lane.u_cordic.g_stage[16].x_next[11]$_DFF_P_/SI                   9.79     12.63    2.85

   largest difference 2.85 ps, 0 ends over 3.0 ps

.. code-block:: text

   drx_tile shift: the flow's slack beside sign-off's, limit 3.0 ps

   check rank end                                                                       sign-off      flow    diff
   setup    1 g_lane[0].u_lane.u_cordic.g_stage[4].g_angle.angle_next[14]$_DFF_P_/SE     5443.64   5443.16   -0.48
   setup    2 g_lane[0].u_lane.u_cordic.g_stage[4].g_angle.angle_next[6]$_DFF_P_/SE      5447.30   5446.88   -0.42
   setup    3 g_lane[0].u_lane.u_cordic.g_stage[4].g_angle.angle_next[12]$_DFF_P_/SE     5447.51   5447.09   -0.42
   setup    4 g_lane[0].u_lane.u_cordic.g_stage[4].g_angle.angle_next[7]$_DFF_P_/SE      5447.61   5447.19   -0.42
   setup    5 g_lane[0].u_lane.u_cordic.g_stage[3].g_angle.angle_next[0]$_DFF_P_/SE      5447.73   5447.32   -0.42
   setup    6 g_lane[0].u_lane.u_cordic.g_stage[3].x_next[14]$_DFF_P_/SE                 5447.78   5447.37   -0.42
   setup    7 g_lane[0].u_lane.u_cordic.g_stage[3].x_next[15]$_DFF_P_/SE                 5447.90   5447.48   -0.42
   setup    8 g_lane[0].u_lane.u_cordic.g_stage[3].g_angle.angle_next[1]$_DFF_P_/SE      5447.91   5447.49   -0.42
   setup    9 g_lane[0].u_lane.u_cordic.g_stage[3].g_angle.angle_next[2]$_DFF_P_/SE      5448.08   5447.66   -0.42
   setup   10 g_lane[0].u_lane.u_cordic.g_stage[3].g_angle.angle_next[4]$_DFF_P_/SE      5448.09   5447.67   -0.42
   setup   11 g_lane[0].u_lane.u_cordic.g_stage[3].g_angle.angle_next[3]$_DFF_P_/SE      5448.23   5447.82   -0.42
   setup   12 g_lane[0].u_lane.u_cordic.g_stage[3].g_angle.angle_next[7]$_DFF_P_/SE      5448.47   5448.06   -0.42
   setup   13 g_lane[0].u_lane.u_cordic.g_stage[3].g_angle.angle_next[10]$_DFF_P_/SE     5449.21   5448.80   -0.41
   setup   14 g_lane[0].u_lane.u_cordic.g_stage[3].x_next[13]$_DFF_P_/SE                 5449.73   5449.32   -0.41
   setup   15 g_lane[0].u_lane.u_farrow.g_coil[1].g_queue[2].entry[12]$_DFF_P_/SE        5466.18   5465.82   -0.36
   setup   16 g_lane[0].u_lane.u_farrow.g_coil[1].window[296]$_DFF_P_/SE                 5466.96   5466.54   -0.42
   setup   17 g_lane[0].u_lane.u_farrow.g_coil[1].window[216]$_DFF_P_/SE                 5467.44   5467.02   -0.42
   setup   18 g_lane[0].u_lane.u_farrow.g_coil[1].window[256]$_DFF_P_/SE                 5467.45   5467.03   -0.42
   setup   19 g_lane[0].u_lane.u_farrow.g_coil[1].g_queue[2].entry[11]$_DFF_P_/SE        5467.94   5467.57   -0.36
   setup   20 g_lane[0].u_lane.u_farrow.g_coil[1].window[292]$_DFF_P_/SE                 5468.40   5467.98   -0.42
   hold     1 g_lane[0].u_lane.u_cic.g_rail[0].int_low[0][19]$_DFF_P_/SI                    6.93      9.78    2.85
   hold     2 g_lane[0].u_lane.u_cic.g_rail[0].int_carry[0]$_DFF_P_/SI                      7.12      9.97    2.85
   hold     3 g_lane[0].u_lane.u_cordic.mixer_i[14]$_DFF_P_/SI                              7.59     10.43    2.85
   hold     4 g_lane[0].u_lane.u_cic.g_rail[0].int_low[2][18]$_DFF_P_/SI                    7.84     10.69    2.85
   hold     5 g_lane[0].u_lane.u_cic.g_rail[0].g_comb[0].low_state[1][18]$_DFF_P_/SI        8.24     11.07    2.83
   hold     6 g_lane[0].u_lane.u_cic.g_rail[0].int_high[0][17]$_DFF_P_/SI                   8.56     11.38    2.82
   hold     7 g_lane[0].u_lane.u_cic.g_rail[0].int_high[0][1]$_DFF_P_/SI                    8.62     11.44    2.83
   hold     8 g_lane[0].u_lane.u_cic.g_rail[0].g_comb[0].low_state[0][19]$_DFF_P_/SI        8.66     11.49    2.83
   hold     9 gate_in$_DFF_P_/D                                                             8.84     11.68    2.84
   hold    10 g_lane[0].u_lane.u_cic.g_rail[0].int_carry[2]$_DFF_P_/SI                      8.94     11.78    2.85
   hold    11 g_lane[0].u_lane.u_cic.g_rail[0].g_comb[0].low_state[3][19]$_DFF_P_/SI        9.03     11.86    2.83
   hold    12 g_lane[0].u_lane.u_farrow.g_sum[1].high[18]$_DFF_P_/SI                        9.07      9.05   -0.01
   hold    13 g_lane[0].u_lane.u_cic.g_rail[0].int_high[0][10]$_DFF_P_/SI                   9.22     12.03    2.82
   hold    14 g_lane[0].u_lane.sample[2]$_DFF_P_/D                                          9.28     12.10    2.82
   hold    15 g_lane[0].u_lane.u_cic.g_rail[0].int_high[1][0]$_DFF_P_/SI                    9.39     12.22    2.83
   hold    16 g_lane[0].u_lane.u_nco.g_coil[0].offset_shadow_value[14]$_DFF_P_/SI           9.49      9.50    0.01
   hold    17 g_lane[0].u_lane.u_cic.g_rail[0].int_high[0][5]$_DFF_P_/SI                    9.50     12.33    2.83
   hold    18 g_lane[0].u_lane.u_farrow.g_coil[2].g_queue[3].entry[31]$_DFF_P_/D            9.67      9.68    0.00
   hold    19 g_lane[0].u_lane.u_farrow.g_coil[1].g_queue[4].entry[14]$_DFF_P_/SI           9.69      9.68   -0.01
   hold    20 g_lane[0].u_lane.u_cordic.g_stage[16].x_next[11]$_DFF_P_/SI                   9.79     12.63    2.85

   largest difference 2.85 ps, 0 ends over 3.0 ps

.. code-block:: text

   drx_top func: the flow's slack beside sign-off's, limit 3.0 ps

   check rank end                                                                       sign-off      flow    diff
   setup    1 u_seq_timing.gate_port$_DFF_P_/D                                              4.79      2.28   -2.51
   setup    2 u_seq_timing.tag_port[4]$_DFF_P_/D                                            6.89      4.38   -2.52
   setup    3 u_seq_timing.tag_port[2]$_DFF_P_/D                                            8.74      6.23   -2.51
   setup    4 u_seq_timing.tag_port[3]$_DFF_P_/D                                            9.49      6.99   -2.51
   setup    5 u_seq_timing.tag_port[5]$_DFF_P_/D                                            9.60      7.08   -2.52
   setup    6 u_seq_timing.tag_port[1]$_DFF_P_/D                                            9.82      7.30   -2.52
   setup    7 u_seq_timing.strobe_port$_DFF_P_/D                                           10.75      8.24   -2.51
   setup    8 u_seq_timing.tag_port[6]$_DFF_P_/D                                           30.16     27.65   -2.51
   setup    9 u_regs.centre_read_result[30]$_DFFE_PP_/D                                    30.18     29.94   -0.24
   setup   10 u_regs.group_result[23]$_DFF_P_/D                                            31.68     31.54   -0.14
   setup   11 u_regs.centre_read_result[26]$_DFFE_PP_/D                                    32.07     31.71   -0.36
   setup   12 u_seq_timing.tag_port[0]$_DFF_P_/D                                           32.43     29.91   -2.52
   setup   13 u_out_gather.out_valid$_DFF_P_/D                                             32.90     30.42   -2.47
   setup   14 u_regs.group_result[93]$_DFF_P_/D                                            34.40     34.61    0.21
   setup   15 u_out_gather.fifo_count[1]$_DFF_P_/D                                         34.59     32.11   -2.47
   setup   16 u_broadcast.stage_a[406]$_DFF_P_/D                                           36.14     36.01   -0.12
   setup   17 u_regs.centre_read_result[31]$_DFFE_PP_/D                                    38.60     38.63    0.03
   setup   18 u_broadcast.stage_b[37]$_DFF_P_/D                                            41.63     41.64    0.00
   setup   19 u_seq_timing.issued_count[31]$_DFFE_PP_/D                                    42.32     42.21   -0.11
   setup   20 u_regs.centre_read_result[2]$_DFFE_PP_/D                                     42.49     42.65    0.15
   hold     1 u_coef_store.g_bank[1].u_sram.u_macro/ce_in                                   1.68      2.57    0.89
   hold     2 g_tile[7].u_tile/coef_data[34]                                                1.84      1.82   -0.02
   hold     3 g_tile[7].u_tile/coef_data[50]                                                2.32      2.30   -0.02
   hold     4 g_tile[7].u_tile/cfg_valid                                                    2.66      2.65   -0.01
   hold     5 g_buffer[4].u_buffer.hold_data[35]$_DFFE_PP_/D                                4.11      4.14    0.02
   hold     6 g_tile[7].u_tile/coef_data[28]                                                4.19      4.18   -0.02
   hold     7 u_coef_store.g_bank[1].u_sram.u_macro/wd_in[59]                               4.45      5.35    0.90
   hold     8 g_tile[7].u_tile/adc_frame[0]                                                 4.46      4.73    0.27
   hold     9 g_tile[7].u_tile/coef_data[12]                                                4.46      4.45   -0.01
   hold    10 g_tile[6].u_tile/adc_frame[0]                                                 4.69      4.96    0.27
   hold    11 g_buffer[4].u_buffer.hold_data[32]$_DFFE_PP_/D                                4.70      4.76    0.06
   hold    12 g_tile[7].u_tile/coef_data[44]                                                4.92      4.91   -0.02
   hold    13 g_buffer[4].u_buffer.hold_data[63]$_DFFE_PP_/D                                4.95      4.97    0.02
   hold    14 g_buffer[4].u_buffer.hold_data[24]$_DFFE_PP_/D                                5.19      5.25    0.06
   hold    15 g_buffer[4].u_buffer.hold_data[59]$_DFFE_PP_/D                                5.26      5.32    0.05
   hold    16 g_buffer[4].u_buffer.hold_data[20]$_DFFE_PP_/D                                5.28      5.34    0.06
   hold    17 u_coef_store.g_bank[1].u_sram.u_macro/wd_in[29]                               5.35      6.25    0.90
   hold    18 g_tile[7].u_tile/coef_data[29]                                                5.40      5.39   -0.02
   hold    19 u_coef_store.g_bank[1].u_sram.u_macro/wd_in[17]                               5.55      6.46    0.90
   hold    20 g_buffer[4].u_buffer.hold_data[29]$_DFFE_PP_/D                                5.81      5.83    0.02

   largest difference 2.52 ps, 0 ends over 3.0 ps

.. code-block:: text

   drx_top shift: the flow's slack beside sign-off's, limit 3.0 ps

   check rank end                                                                       sign-off      flow    diff
   setup    1 u_axi_slave.axi_bvalid$_DFF_P_/D                                           5404.38   5401.87   -2.51
   setup    2 u_axi_slave.axi_awready$_DFF_P_/D                                          5409.32   5406.86   -2.46
   setup    3 u_axi_slave.axi_wready$_DFF_P_/D                                           5409.71   5407.24   -2.47
   setup    4 u_axi_slave.write_state[1]$_DFF_P_/D                                       5425.35   5422.88   -2.47
   setup    5 u_axi_slave.axi_bresp[1]$_DFFE_PP_/D                                       5428.15   5425.67   -2.49
   setup    6 u_axi_slave.axi_bresp[0]$_DFFE_PP_/D                                       5447.96   5445.48   -2.48
   setup    7 u_axi_slave.write_state[0]$_DFF_P_/D                                       5491.83   5489.36   -2.47
   setup    8 u_axi_slave.write_request$_DFF_P_/D                                        5539.39   5536.88   -2.50
   setup    9 scan_out[516]                                                              5544.32   5493.15  -51.18 over
   setup   10 u_axi_slave.axi_rvalid$_DFF_P_/D                                           5564.14   5561.68   -2.45
   setup   11 u_axi_slave.write_addr[13]$_DFFE_PP_/D                                     5577.32   5574.86   -2.46
   setup   12 u_axi_slave.write_addr[1]$_DFFE_PP_/D                                      5585.95   5583.47   -2.48
   setup   13 u_axi_slave.write_addr[10]$_DFFE_PP_/D                                     5590.51   5588.04   -2.47
   setup   14 u_axi_slave.write_addr[4]$_DFFE_PP_/D                                      5592.44   5589.98   -2.46
   setup   15 u_axi_slave.write_addr[9]$_DFFE_PP_/D                                      5593.44   5590.96   -2.48
   setup   16 u_axi_slave.write_addr[8]$_DFFE_PP_/D                                      5594.45   5591.98   -2.47
   setup   17 u_axi_slave.write_addr[3]$_DFFE_PP_/D                                      5594.87   5592.40   -2.47
   setup   18 u_axi_slave.write_addr[0]$_DFFE_PP_/D                                      5595.17   5592.71   -2.47
   setup   19 u_axi_slave.write_addr[5]$_DFFE_PP_/D                                      5595.24   5592.77   -2.47
   setup   20 u_axi_slave.write_addr[7]$_DFFE_PP_/D                                      5595.30   5592.83   -2.47
   hold     1 u_coef_store.g_bank[1].u_sram.u_macro/ce_in                                   1.68      2.57    0.89
   hold     2 g_tile[7].u_tile/coef_data[34]                                                1.84      1.82   -0.02
   hold     3 g_tile[7].u_tile/coef_data[50]                                                2.32      2.30   -0.02
   hold     4 g_tile[7].u_tile/cfg_valid                                                    2.66      2.65   -0.01
   hold     5 g_buffer[4].u_buffer.hold_data[35]$_DFFE_PP_/D                                4.11      4.14    0.02
   hold     6 g_tile[7].u_tile/coef_data[28]                                                4.19      4.18   -0.02
   hold     7 u_coef_store.g_bank[1].u_sram.u_macro/wd_in[59]                               4.45      5.35    0.90
   hold     8 g_tile[7].u_tile/adc_frame[0]                                                 4.46      4.73    0.27
   hold     9 g_tile[7].u_tile/coef_data[12]                                                4.46      4.45   -0.01
   hold    10 g_tile[6].u_tile/adc_frame[0]                                                 4.69      4.96    0.27
   hold    11 g_buffer[4].u_buffer.hold_data[32]$_DFFE_PP_/D                                4.70      4.76    0.06
   hold    12 g_tile[7].u_tile/coef_data[44]                                                4.92      4.91   -0.02
   hold    13 g_buffer[4].u_buffer.hold_data[63]$_DFFE_PP_/D                                4.95      4.97    0.02
   hold    14 g_buffer[4].u_buffer.hold_data[24]$_DFFE_PP_/D                                5.19      5.25    0.06
   hold    15 g_buffer[4].u_buffer.hold_data[59]$_DFFE_PP_/D                                5.26      5.32    0.05
   hold    16 g_buffer[4].u_buffer.hold_data[20]$_DFFE_PP_/D                                5.28      5.34    0.06
   hold    17 u_coef_store.g_bank[1].u_sram.u_macro/wd_in[29]                               5.35      6.25    0.90
   hold    18 g_tile[7].u_tile/coef_data[29]                                                5.40      5.39   -0.02
   hold    19 u_coef_store.g_bank[1].u_sram.u_macro/wd_in[17]                               5.55      6.46    0.90
   hold    20 g_buffer[4].u_buffer.hold_data[29]$_DFFE_PP_/D                                5.81      5.83    0.02

   largest difference 51.18 ps, 1 ends over 3.0 ps

The ECO's margins
-----------------

The 15 ps of extra setup uncertainty on ``u_regs.centre_read_result*/CLK``
is no longer needed, and the top's ECO no longer sets it. With the new
extraction the flow reads +29.94 ps at the worst of these ends, against
+30.18 ps at sign-off, and the extra uncertainty would take it to
+14.94 ps. With the router's extraction the flow read +42.47 ps there,
12.3 ps over sign-off, which the 15 ps covered. The ECO's setup aim of
10 ps in the top's make file (``TOP_ECO_SETUP_MARGIN``) was set for the same
gap and is not needed either. It is unchanged.

The AXI4-Lite outputs' hold, taken 25 ps early from clk's mean arrival,
is still needed. It stands for flat timing, which read that hold 21.2 ps
worse than the top's own session (``axi_bresp[0]``, -4.1 against +17.1 ps)
because its mean arrival counts the tiles' registers as well. Flat timing
already reads sign-off's SPEF files, so the new extraction leaves that gap
as it was. On ``rel13``'s top with the new extraction the flow reads this
hold at +36.73 ps (``axi_rvalid``), or +11.73 ps with the 25 ps, and
sign-off's shift mode reads +60.50 to +70.94 ps at these outputs at FF.

What was and was not run
------------------------

Run on ``rel13``'s final databases: about thirty extractions of the top in
the router with other settings (6 s each), OpenROAD's extraction as
sign-off runs it (top 46 s and 1.2 GB, tile 9 s), the new
``extract_final`` in a router session on each final database (top 46 s,
tile 12 s), ``make correlation`` before the fix, with the new extraction
alone and with both changes (10 s each), and ``make correlation-bad``.

The new finish and ECO scripts also ran on ``rel13``'s routed databases,
outside make. The tile's finish (11 s) wrote sign-off's SPEF again, and its
ECO (9 s) found nothing to repair, at +30.9 ps of setup at SS and +9.1 ps
of hold at FF. The top's finish (51 s) read -2.32 ps of setup
from ``u_regs.group_hop[116]`` to ``u_regs.centre_read_result[20]``, where
``rel13``'s finish had read +13.19 ps on the same routed database, and
-6.6 ps of hold on converter and scan ports into the tiles. Its ECO (110 s,
2.2 GB), without the extra uncertainty, repaired 834 nets to +2.3 ps and
+4.0 ps. That layout has had no sign-off run.

Not run: no stage through make, no sign-off run, and no flat timing. The
routed stage still times on the router's extraction, up to 17 ps away from
sign-off at the top. The tile's hold at the ends that the scan and sample
ports feed reads 2.82 to 2.85 ps better in the flow than at sign-off, from
the register that their port budgets count from, which is within the limit
but on the optimistic side. The check compares sign-off's 20 worst ends
only, so an end that the flow alone reads among its worst is not compared.

Release 1.2, run rel15
----------------------

On the layouts of run ``rel15``, the release run of release 1.2, with the
final extraction in the flow, every level and mode is within 3 ps of
sign-off at sign-off's 20 worst setup ends at SS and 20 worst hold ends at
FF (``make correlation BUILD=...`` after the run). The flow's slack less
sign-off's, in ps:

.. list-table::
   :header-rows: 1

   * - Level and mode
     - Setup
     - Hold
     - Over 3 ps
   * - drx_tile func
     - -0.12 to +0.03
     - -0.01 to +0.34
     - 0 of 40
   * - drx_tile shift
     - +1.89 to +2.08
     - -0.01 to +0.34
     - 0 of 40
   * - drx_top func
     - -0.20 to +1.86
     - +0.12 to +1.21
     - 0 of 40
   * - drx_top shift
     - +1.86 to +1.91
     - +0.12 to +1.21
     - 0 of 40

The shift mode's output end ``scan_out[516]``, which missed on ``rel13``,
is not among sign-off's 20 worst ends of ``rel15``, so the flow's reading of
the clock at an output budget's register, which leaves such ends
pessimistic in the flow, still stands but falls outside the table. The
tables as the check wrote them:

.. code-block:: text

   drx_tile func: the flow's slack beside sign-off's, limit 3.0 ps

   check rank end                                                                       sign-off      flow    diff
   setup    1 g_lane[0].u_lane.u_cic.g_rail[0].int_high[2][20]$_DFF_P_/D                   33.60     33.50   -0.10
   setup    2 g_lane[0].u_lane.u_cic.g_rail[1].g_comb[2].low_diff[20]$_DFF_P_/D            34.10     34.04   -0.07
   setup    3 g_lane[0].u_lane.u_cordic.g_stage[8].y_next[19]$_DFF_P_/D                    34.26     34.21   -0.06
   setup    4 g_lane[0].u_lane.u_cic.g_rail[0].int_low[3][20]$_DFF_P_/D                    34.90     34.89   -0.01
   setup    5 g_lane[0].u_lane.u_cic.g_rail[1].g_comb[2].high_diff[19]$_DFF_P_/D           35.82     35.83    0.01
   setup    6 g_lane[0].u_lane.u_cic.g_rail[1].g_comb[1].high_diff[19]$_DFF_P_/D           36.63     36.61   -0.02
   setup    7 g_lane[0].u_lane.u_cordic.g_stage[12].y_next[13]$_DFF_P_/D                   37.33     37.32   -0.00
   setup    8 g_lane[0].u_lane.u_cordic.g_stage[9].x_next[18]$_DFF_P_/D                    37.49     37.38   -0.12
   setup    9 g_lane[0].u_lane.u_cordic.g_stage[11].x_next[19]$_DFF_P_/D                   37.77     37.80    0.03
   setup   10 g_lane[0].u_lane.u_farrow.horner_part[2][29]$_DFF_P_/D                       37.80     37.73   -0.07
   setup   11 g_lane[0].u_lane.u_cordic.g_stage[6].y_next[19]$_DFF_P_/D                    37.84     37.84   -0.00
   setup   12 g_lane[0].u_lane.u_cordic.g_stage[12].y_next[19]$_DFF_P_/D                   38.07     38.06   -0.01
   setup   13 g_lane[0].u_lane.u_farrow.g_sum[0].part[2][23]$_DFF_P_/D                     38.41     38.40   -0.02
   setup   14 g_lane[0].u_lane.u_cic.g_rail[0].int_high[2][19]$_DFF_P_/D                   38.51     38.46   -0.05
   setup   15 g_lane[0].u_lane.u_farrow.g_sum[0].part[3][20]$_DFF_P_/D                     38.75     38.71   -0.04
   setup   16 g_lane[0].u_lane.u_cic.g_rail[0].int_high[3][20]$_DFF_P_/D                   38.78     38.74   -0.03
   setup   17 g_lane[0].u_lane.u_cordic.g_stage[5].x_next[18]$_DFF_P_/D                    38.84     38.77   -0.07
   setup   18 g_lane[0].u_lane.u_cic.g_rail[1].int_high[2][20]$_DFF_P_/D                   39.04     39.02   -0.02
   setup   19 g_lane[0].u_lane.u_cic.g_rail[0].g_comb[2].high_diff[20]$_DFF_P_/D           39.18     39.13   -0.05
   setup   20 g_lane[0].u_lane.u_cic.g_rail[1].int_low[2][20]$_DFF_P_/D                    39.36     39.34   -0.03
   hold     1 g_lane[0].u_lane.u_farrow.g_coil[2].g_queue[4].entry[21]$_DFF_P_/D            8.81      8.81    0.00
   hold     2 g_lane[0].u_lane.u_farrow.g_coil[1].g_queue[4].entry[27]$_DFF_P_/D            9.07      9.08    0.01
   hold     3 g_lane[0].u_lane.u_farrow.g_coil[2].g_queue[4].entry[28]$_DFF_P_/D            9.15      9.15    0.00
   hold     4 g_lane[0].u_lane.u_farrow.g_coil[1].window[300]$_DFF_P_/D                     9.21      9.22    0.01
   hold     5 g_lane[0].u_lane.u_farrow.g_coil[2].g_queue[4].entry[36]$_DFF_P_/D            9.21      9.21    0.00
   hold     6 g_lane[0].u_lane.u_farrow.g_coil[2].g_queue[4].entry[34]$_DFF_P_/D            9.27      9.27    0.00
   hold     7 g_lane[0].u_lane.u_farrow.g_coil[1].g_queue[4].entry[39]$_DFF_P_/D            9.27      9.28    0.01
   hold     8 g_lane[0].u_lane.u_farrow.g_coil[2].g_queue[4].entry[22]$_DFF_P_/D            9.29      9.29    0.00
   hold     9 g_lane[0].u_lane.u_farrow.g_coil[2].g_queue[4].entry[23]$_DFF_P_/D            9.30      9.30    0.00
   hold    10 g_lane[0].u_lane.sample[15]$_DFF_P_/D                                         9.34      9.68    0.34
   hold    11 g_lane[0].u_lane.u_farrow.g_coil[2].g_queue[4].entry[35]$_DFF_P_/D            9.35      9.35    0.00
   hold    12 g_lane[0].u_lane.u_farrow.g_coil[2].g_queue[3].entry[38]$_DFF_P_/D            9.38      9.38    0.00
   hold    13 g_lane[0].u_lane.u_farrow.g_coil[2].g_queue[4].entry[27]$_DFF_P_/D            9.44      9.44    0.00
   hold    14 g_lane[0].u_lane.u_farrow.g_coil[0].g_queue[2].entry[32]$_DFF_P_/D            9.58      9.59    0.01
   hold    15 g_lane[0].u_lane.u_farrow.g_coil[2].g_queue[3].entry[3]$_DFF_P_/D             9.65      9.65   -0.01
   hold    16 g_lane[0].u_lane.u_farrow.g_coil[2].g_queue[3].entry[2]$_DFF_P_/D             9.70      9.70   -0.00
   hold    17 g_lane[0].u_lane.u_farrow.g_coil[2].g_queue[4].entry[26]$_DFF_P_/D            9.70      9.70    0.00
   hold    18 g_lane[0].u_lane.u_farrow.g_coil[2].g_queue[4].entry[25]$_DFF_P_/D            9.71      9.71    0.00
   hold    19 g_lane[0].u_lane.u_farrow.g_coil[2].g_queue[3].entry[33]$_DFF_P_/D            9.75      9.75    0.00
   hold    20 g_lane[0].u_lane.u_farrow.g_coil[2].g_queue[3].entry[17]$_DFF_P_/D            9.75      9.75   -0.00

   largest difference 0.34 ps, 0 ends over 3.0 ps

   drx_tile shift: the flow's slack beside sign-off's, limit 3.0 ps

   check rank end                                                                       sign-off      flow    diff
   setup    1 g_lane[0].u_lane.u_cordic.g_stage[4].g_angle.angle_next[6]$_DFF_P_/SE      5471.37   5473.45    2.08
   setup    2 g_lane[0].u_lane.u_cordic.g_stage[4].g_angle.angle_next[12]$_DFF_P_/SE     5471.60   5473.68    2.08
   setup    3 g_lane[0].u_lane.u_cordic.g_stage[4].g_angle.angle_next[7]$_DFF_P_/SE      5471.77   5473.85    2.08
   setup    4 g_lane[0].u_lane.u_cordic.g_stage[3].x_next[15]$_DFF_P_/SE                 5471.80   5473.87    2.08
   setup    5 g_lane[0].u_lane.u_cordic.g_stage[3].g_angle.angle_next[2]$_DFF_P_/SE      5471.89   5473.97    2.08
   setup    6 g_lane[0].u_lane.u_cordic.g_stage[3].g_angle.angle_next[0]$_DFF_P_/SE      5472.04   5474.12    2.08
   setup    7 g_lane[0].u_lane.u_cordic.g_stage[3].x_next[14]$_DFF_P_/SE                 5472.27   5474.35    2.08
   setup    8 g_lane[0].u_lane.u_cordic.g_stage[3].g_angle.angle_next[1]$_DFF_P_/SE      5472.69   5474.76    2.08
   setup    9 g_lane[0].u_lane.u_cordic.g_stage[3].g_angle.angle_next[3]$_DFF_P_/SE      5472.82   5474.89    2.08
   setup   10 g_lane[0].u_lane.u_cordic.g_stage[4].g_angle.angle_next[14]$_DFF_P_/SE     5473.40   5475.48    2.07
   setup   11 g_lane[0].u_lane.u_cordic.g_stage[3].g_angle.angle_next[4]$_DFF_P_/SE      5473.67   5475.75    2.08
   setup   12 g_lane[0].u_lane.u_cordic.g_stage[3].g_angle.angle_next[7]$_DFF_P_/SE      5474.25   5476.33    2.08
   setup   13 g_lane[0].u_lane.u_cordic.g_stage[3].g_angle.angle_next[10]$_DFF_P_/SE     5475.90   5477.99    2.08
   setup   14 g_lane[0].u_lane.u_cordic.g_stage[3].x_next[13]$_DFF_P_/SE                 5476.36   5478.44    2.08
   setup   15 g_lane[0].u_lane.u_cic.g_rail[0].int_low[3][13]$_DFF_P_/SE                 5480.96   5482.85    1.89
   setup   16 g_lane[0].u_lane.u_cic.g_rail[0].int_low[3][14]$_DFF_P_/SE                 5481.16   5483.05    1.89
   setup   17 g_lane[0].u_lane.u_cic.g_rail[0].int_low[3][12]$_DFF_P_/SE                 5481.40   5483.29    1.89
   setup   18 g_lane[0].u_lane.u_cic.g_rail[0].int_low[3][10]$_DFF_P_/SE                 5481.86   5483.74    1.89
   setup   19 g_lane[0].u_lane.u_cic.g_rail[0].int_low[3][11]$_DFF_P_/SE                 5481.95   5483.84    1.89
   setup   20 g_lane[0].u_lane.u_cic.g_rail[0].low_ring_n[203]$_DFF_P_/SE                5486.37   5488.28    1.92
   hold     1 g_lane[0].u_lane.u_farrow.g_coil[2].g_queue[4].entry[21]$_DFF_P_/D            8.81      8.81    0.00
   hold     2 g_lane[0].u_lane.u_farrow.g_coil[1].g_queue[4].entry[27]$_DFF_P_/D            9.07      9.08    0.01
   hold     3 g_lane[0].u_lane.u_farrow.g_coil[2].g_queue[4].entry[28]$_DFF_P_/D            9.15      9.15    0.00
   hold     4 g_lane[0].u_lane.u_farrow.g_coil[1].window[300]$_DFF_P_/D                     9.21      9.22    0.01
   hold     5 g_lane[0].u_lane.u_farrow.g_coil[2].g_queue[4].entry[36]$_DFF_P_/D            9.21      9.21    0.00
   hold     6 g_lane[0].u_lane.u_farrow.g_coil[2].g_queue[4].entry[34]$_DFF_P_/D            9.27      9.27    0.00
   hold     7 g_lane[0].u_lane.u_farrow.g_coil[1].g_queue[4].entry[39]$_DFF_P_/D            9.27      9.28    0.01
   hold     8 g_lane[0].u_lane.u_farrow.g_coil[2].g_queue[4].entry[22]$_DFF_P_/D            9.29      9.29    0.00
   hold     9 g_lane[0].u_lane.u_farrow.g_coil[2].g_queue[4].entry[23]$_DFF_P_/D            9.30      9.30    0.00
   hold    10 g_lane[0].u_lane.sample[15]$_DFF_P_/D                                         9.34      9.68    0.34
   hold    11 g_lane[0].u_lane.u_farrow.g_coil[2].g_queue[4].entry[35]$_DFF_P_/D            9.35      9.35    0.00
   hold    12 g_lane[0].u_lane.u_farrow.g_coil[2].g_queue[3].entry[38]$_DFF_P_/D            9.38      9.38    0.00
   hold    13 g_lane[0].u_lane.u_farrow.g_coil[2].g_queue[4].entry[27]$_DFF_P_/D            9.44      9.44    0.00
   hold    14 g_lane[0].u_lane.u_farrow.g_coil[0].g_queue[2].entry[32]$_DFF_P_/D            9.58      9.59    0.01
   hold    15 g_lane[0].u_lane.u_farrow.g_coil[2].g_queue[3].entry[3]$_DFF_P_/D             9.65      9.65   -0.01
   hold    16 g_lane[0].u_lane.u_farrow.g_coil[2].g_queue[3].entry[2]$_DFF_P_/D             9.70      9.70   -0.00
   hold    17 g_lane[0].u_lane.u_farrow.g_coil[2].g_queue[4].entry[26]$_DFF_P_/D            9.70      9.70    0.00
   hold    18 g_lane[0].u_lane.u_farrow.g_coil[2].g_queue[4].entry[25]$_DFF_P_/D            9.71      9.71    0.00
   hold    19 g_lane[0].u_lane.u_farrow.g_coil[2].g_queue[3].entry[33]$_DFF_P_/D            9.75      9.75    0.00
   hold    20 g_lane[0].u_lane.u_farrow.g_coil[2].g_queue[3].entry[17]$_DFF_P_/D            9.75      9.75   -0.00

   largest difference 2.08 ps, 0 ends over 3.0 ps

   drx_top func: the flow's slack beside sign-off's, limit 3.0 ps

   check rank end                                                                       sign-off      flow    diff
   setup    1 u_out_gather.read_select[9]$_DFFE_PP_/D                                       4.86      6.64    1.78
   setup    2 u_out_gather.read_select[11]$_DFFE_PP_/D                                      4.90      6.69    1.78
   setup    3 u_out_gather.read_select[10]$_DFFE_PP_/D                                      4.98      6.76    1.79
   setup    4 u_out_gather.fifo_count[4]$_DFF_P_/D                                          5.24      7.05    1.81
   setup    5 u_out_gather.out_data[33]$_DFFE_PP_/D                                         5.51      7.33    1.81
   setup    6 u_out_gather.read_select[1]$_DFFE_PP_/D                                       5.58      7.36    1.78
   setup    7 u_regs.centre_read_result[12]$_DFFE_PP_/D                                     5.81      5.62   -0.20
   setup    8 u_out_gather.out_valid$_DFF_P_/D                                              6.12      7.98    1.86
   setup    9 u_out_gather.read_select[15]$_DFFE_PP_/D                                      6.59      8.37    1.78
   setup   10 u_out_gather.read_select[27]$_DFFE_PP_/D                                      6.68      8.46    1.78
   setup   11 u_out_gather.read_select[0]$_DFFE_PP_/D                                       6.68      8.46    1.78
   setup   12 u_out_gather.read_select[12]$_DFFE_PP_/D                                      6.74      8.53    1.79
   setup   13 u_out_gather.read_select[16]$_DFFE_PP_/D                                      6.81      8.59    1.78
   setup   14 u_out_gather.read_select[13]$_DFFE_PP_/D                                      6.97      8.75    1.79
   setup   15 u_out_gather.read_select[3]$_DFFE_PP_/D                                       7.12      8.88    1.77
   setup   16 u_out_gather.read_select[22]$_DFFE_PP_/D                                      7.12      8.90    1.78
   setup   17 u_out_gather.out_data[47]$_DFFE_PP_/D                                         7.15      8.97    1.82
   setup   18 u_out_gather.read_select[25]$_DFFE_PP_/D                                      7.25      9.03    1.78
   setup   19 u_out_gather.read_select[28]$_DFFE_PP_/D                                      7.31      9.09    1.78
   setup   20 u_out_gather.read_select[14]$_DFFE_PP_/D                                      7.40      9.19    1.79
   hold     1 g_tile[0].u_tile/scan_in[8]                                                   3.13      4.33    1.19
   hold     2 g_tile[3].u_tile/scan_in[17]                                                  3.13      4.33    1.19
   hold     3 g_tile[3].u_tile/adc_data[13]                                                 3.30      4.49    1.19
   hold     4 g_tile[3].u_tile/scan_in[24]                                                  3.30      4.49    1.19
   hold     5 g_tile[3].u_tile/scan_in[13]                                                  3.31      4.50    1.19
   hold     6 g_tile[3].u_tile/scan_in[14]                                                  3.32      4.51    1.19
   hold     7 g_tile[3].u_tile/scan_in[12]                                                  3.33      4.52    1.19
   hold     8 g_tile[0].u_tile/scan_in[7]                                                   3.47      4.66    1.19
   hold     9 g_tile[0].u_tile/adc_data[12]                                                 3.60      4.79    1.19
   hold    10 g_tile[3].u_tile/scan_in[28]                                                  3.73      4.93    1.19
   hold    11 g_tile[3].u_tile/adc_data[9]                                                  3.78      4.97    1.19
   hold    12 g_tile[7].u_tile/adc_data[15]                                                 3.85      5.04    1.19
   hold    13 g_tile[4].u_tile/adc_frame[0]                                                 3.95      5.12    1.17
   hold    14 g_tile[12].u_tile/adc_data[11]                                                3.97      5.18    1.21
   hold    15 g_tile[0].u_tile/adc_data[1]                                                  3.97      5.17    1.19
   hold    16 g_buffer[6].u_buffer.hold_data[63]$_DFFE_PP_/D                                3.98      4.10    0.12
   hold    17 g_tile[12].u_tile/adc_data[3]                                                 4.09      5.30    1.21
   hold    18 g_tile[12].u_tile/adc_data[12]                                                4.15      5.36    1.21
   hold    19 g_tile[6].u_tile/adc_data[15]                                                 4.16      5.35    1.19
   hold    20 g_tile[12].u_tile/scan_in[31]                                                 4.20      5.40    1.21

   largest difference 1.86 ps, 0 ends over 3.0 ps

   drx_top shift: the flow's slack beside sign-off's, limit 3.0 ps

   check rank end                                                                       sign-off      flow    diff
   setup    1 u_axi_slave.axi_wready$_DFF_P_/D                                           5456.42   5458.30    1.89
   setup    2 u_axi_slave.axi_awready$_DFF_P_/D                                          5457.31   5459.20    1.89
   setup    3 u_axi_slave.axi_bvalid$_DFF_P_/D                                           5476.74   5478.64    1.90
   setup    4 u_axi_slave.write_state[0]$_DFF_P_/D                                       5478.84   5480.72    1.89
   setup    5 u_axi_slave.axi_bresp[1]$_DFFE_PP_/D                                       5481.24   5483.12    1.89
   setup    6 u_axi_slave.axi_bresp[0]$_DFFE_PP_/D                                       5501.26   5503.14    1.89
   setup    7 u_axi_slave.write_state[1]$_DFF_P_/D                                       5502.58   5504.48    1.90
   setup    8 u_axi_slave.write_request$_DFF_P_/D                                        5578.76   5580.62    1.86
   setup    9 u_axi_slave.axi_rdata[6]$_DFFE_PP_/D                                       5578.95   5580.85    1.89
   setup   10 u_axi_slave.axi_rdata[2]$_DFFE_PP_/D                                       5579.77   5581.66    1.90
   setup   11 u_axi_slave.axi_rdata[28]$_DFFE_PP_/D                                      5581.56   5583.44    1.88
   setup   12 u_axi_slave.axi_rdata[5]$_DFFE_PP_/D                                       5581.66   5583.55    1.89
   setup   13 u_axi_slave.axi_rdata[30]$_DFFE_PP_/D                                      5581.79   5583.68    1.89
   setup   14 u_axi_slave.axi_rdata[12]$_DFFE_PP_/D                                      5581.86   5583.76    1.89
   setup   15 u_axi_slave.axi_rdata[22]$_DFFE_PP_/D                                      5581.94   5583.83    1.89
   setup   16 u_axi_slave.axi_rdata[7]$_DFFE_PP_/D                                       5582.05   5583.94    1.89
   setup   17 u_axi_slave.axi_rdata[24]$_DFFE_PP_/D                                      5582.76   5584.65    1.88
   setup   18 u_axi_slave.axi_rdata[23]$_DFFE_PP_/D                                      5582.92   5584.82    1.89
   setup   19 u_axi_slave.axi_arready$_DFF_P_/D                                          5583.43   5585.34    1.91
   setup   20 u_axi_slave.axi_rdata[29]$_DFFE_PP_/D                                      5583.75   5585.65    1.90
   hold     1 g_tile[0].u_tile/scan_in[8]                                                   3.13      4.33    1.19
   hold     2 g_tile[3].u_tile/scan_in[17]                                                  3.13      4.33    1.19
   hold     3 g_tile[3].u_tile/adc_data[13]                                                 3.30      4.49    1.19
   hold     4 g_tile[3].u_tile/scan_in[24]                                                  3.30      4.49    1.19
   hold     5 g_tile[3].u_tile/scan_in[13]                                                  3.31      4.50    1.19
   hold     6 g_tile[3].u_tile/scan_in[14]                                                  3.32      4.51    1.19
   hold     7 g_tile[3].u_tile/scan_in[12]                                                  3.33      4.52    1.19
   hold     8 g_tile[0].u_tile/scan_in[7]                                                   3.47      4.66    1.19
   hold     9 g_tile[0].u_tile/adc_data[12]                                                 3.60      4.79    1.19
   hold    10 g_tile[3].u_tile/scan_in[28]                                                  3.73      4.93    1.19
   hold    11 g_tile[3].u_tile/adc_data[9]                                                  3.78      4.97    1.19
   hold    12 g_tile[7].u_tile/adc_data[15]                                                 3.85      5.04    1.19
   hold    13 g_tile[4].u_tile/adc_frame[0]                                                 3.95      5.12    1.17
   hold    14 g_tile[12].u_tile/adc_data[11]                                                3.97      5.18    1.21
   hold    15 g_tile[0].u_tile/adc_data[1]                                                  3.97      5.17    1.19
   hold    16 g_buffer[6].u_buffer.hold_data[63]$_DFFE_PP_/D                                3.98      4.10    0.12
   hold    17 g_tile[12].u_tile/adc_data[3]                                                 4.09      5.30    1.21
   hold    18 g_tile[12].u_tile/adc_data[12]                                                4.15      5.36    1.21
   hold    19 g_tile[6].u_tile/adc_data[15]                                                 4.16      5.35    1.19
   hold    20 g_tile[12].u_tile/scan_in[31]                                                 4.20      5.40    1.21

   largest difference 1.91 ps, 0 ends over 3.0 ps

On release 1.2's run ``rel16`` the same tables (``make correlation-tile
correlation-top`` on its build) were again within 3 ps at all 160 ends,
the largest difference 2.08 ps at the tile in shift mode and 1.92 ps at the
top. The top's hold ends moved to +0.81 to +0.85 ps, with its higher hold
aim.
