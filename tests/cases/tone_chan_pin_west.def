# Pins and SRAMs of a placed tone_chan layout, cut from its DEF by hand,
# with amp_valid moved by hand to the west edge.
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN tone_chan ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 1455840 1296540 ) ;
COMPONENTS 4 ;
    - u_accum\/u_sum0\/u_mem RM_IHPSG13_2P_512x32_c2_bm_bist + FIXED ( 2400 1072990 ) N ;
    - u_accum\/u_sum1\/u_mem RM_IHPSG13_2P_512x32_c2_bm_bist + FIXED ( 767950 1072990 ) N ;
    - u_accum\/u_sum2\/u_mem RM_IHPSG13_2P_512x32_c2_bm_bist + FIXED ( 2400 3780 ) FS ;
    - u_accum\/u_sum3\/u_mem RM_IHPSG13_2P_512x32_c2_bm_bist + FIXED ( 767950 3780 ) FS ;
END COMPONENTS
PINS 136 ;
    - VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER
      + PORT
        + LAYER TopMetal1 ( -1100 -644710 ) ( 1100 644710 )
        + LAYER TopMetal1 ( -76700 -644710 ) ( -74500 644710 )
        + LAYER TopMetal1 ( -152300 -644710 ) ( -150100 644710 )
        + LAYER TopMetal1 ( -227900 -644710 ) ( -225700 644710 )
        + LAYER TopMetal1 ( -303500 -644710 ) ( -301300 644710 )
        + LAYER TopMetal1 ( -379100 -644710 ) ( -376900 644710 )
        + LAYER TopMetal1 ( -454700 -644710 ) ( -452500 644710 )
        + LAYER TopMetal1 ( -530300 -644710 ) ( -528100 644710 )
        + LAYER TopMetal1 ( -605900 -644710 ) ( -603700 644710 )
        + LAYER TopMetal1 ( -681500 -644710 ) ( -679300 645120 )
        + LAYER TopMetal1 ( -757100 -644710 ) ( -754900 644710 )
        + LAYER TopMetal1 ( -832700 -644710 ) ( -830500 644710 )
        + LAYER TopMetal1 ( -908300 -644710 ) ( -906100 644710 )
        + LAYER TopMetal1 ( -983900 -644710 ) ( -981700 644710 )
        + LAYER TopMetal1 ( -1059500 -644710 ) ( -1057300 644710 )
        + LAYER TopMetal1 ( -1135100 -644710 ) ( -1132900 644710 )
        + LAYER TopMetal1 ( -1210700 -644710 ) ( -1208500 644710 )
        + LAYER TopMetal1 ( -1286300 -644710 ) ( -1284100 644710 )
        + LAYER TopMetal1 ( -1361900 -644710 ) ( -1359700 644710 )
        + FIXED ( 1414600 648270 ) N ;
    - VSS + NET VSS + SPECIAL + DIRECTION INOUT + USE GROUND
      + PORT
        + LAYER TopMetal1 ( -1100 -644710 ) ( 1100 644710 )
        + LAYER TopMetal1 ( -76700 -644710 ) ( -74500 644710 )
        + LAYER TopMetal1 ( -152300 -644710 ) ( -150100 644710 )
        + LAYER TopMetal1 ( -227900 -644710 ) ( -225700 644710 )
        + LAYER TopMetal1 ( -303500 -644710 ) ( -301300 644710 )
        + LAYER TopMetal1 ( -379100 -644710 ) ( -376900 644710 )
        + LAYER TopMetal1 ( -454700 -644710 ) ( -452500 644710 )
        + LAYER TopMetal1 ( -530300 -644710 ) ( -528100 644710 )
        + LAYER TopMetal1 ( -605900 -644710 ) ( -603700 644710 )
        + LAYER TopMetal1 ( -681500 -644710 ) ( -679300 644710 )
        + LAYER TopMetal1 ( -757100 -645120 ) ( -754900 644710 )
        + LAYER TopMetal1 ( -832700 -644710 ) ( -830500 644710 )
        + LAYER TopMetal1 ( -908300 -644710 ) ( -906100 644710 )
        + LAYER TopMetal1 ( -983900 -644710 ) ( -981700 644710 )
        + LAYER TopMetal1 ( -1059500 -644710 ) ( -1057300 644710 )
        + LAYER TopMetal1 ( -1135100 -644710 ) ( -1132900 644710 )
        + LAYER TopMetal1 ( -1210700 -644710 ) ( -1208500 644710 )
        + LAYER TopMetal1 ( -1286300 -644710 ) ( -1284100 644710 )
        + LAYER TopMetal1 ( -1361900 -644710 ) ( -1359700 644710 )
        + LAYER TopMetal1 ( -1437500 -644710 ) ( -1435300 644710 )
        + FIXED ( 1452400 648270 ) N ;
    - amp_data[0] + NET amp_data[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -100 -360 ) ( 100 360 )
        + PLACED ( 727020 1296180 ) N ;
    - amp_data[10] + NET amp_data[10] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -100 -360 ) ( 100 360 )
        + PLACED ( 726180 1296180 ) N ;
    - amp_data[11] + NET amp_data[11] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + PLACED ( 742140 1296180 ) N ;
    - amp_data[12] + NET amp_data[12] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + PLACED ( 744660 1296180 ) N ;
    - amp_data[13] + NET amp_data[13] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + PLACED ( 748860 1296180 ) N ;
    - amp_data[14] + NET amp_data[14] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -100 -360 ) ( 100 360 )
        + PLACED ( 715260 1296180 ) N ;
    - amp_data[15] + NET amp_data[15] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -100 -360 ) ( 100 360 )
        + PLACED ( 730380 1296180 ) N ;
    - amp_data[16] + NET amp_data[16] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + PLACED ( 747180 1296180 ) N ;
    - amp_data[17] + NET amp_data[17] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + PLACED ( 728700 1296180 ) N ;
    - amp_data[18] + NET amp_data[18] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + PLACED ( 727020 1296180 ) N ;
    - amp_data[19] + NET amp_data[19] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -100 -360 ) ( 100 360 )
        + PLACED ( 743820 1296180 ) N ;
    - amp_data[1] + NET amp_data[1] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + PLACED ( 729540 1296180 ) N ;
    - amp_data[20] + NET amp_data[20] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + PLACED ( 737940 1296180 ) N ;
    - amp_data[21] + NET amp_data[21] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + PLACED ( 736260 1296180 ) N ;
    - amp_data[22] + NET amp_data[22] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + PLACED ( 727860 1296180 ) N ;
    - amp_data[23] + NET amp_data[23] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -100 -360 ) ( 100 360 )
        + PLACED ( 736260 1296180 ) N ;
    - amp_data[24] + NET amp_data[24] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + PLACED ( 715260 1296180 ) N ;
    - amp_data[25] + NET amp_data[25] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + PLACED ( 730380 1296180 ) N ;
    - amp_data[26] + NET amp_data[26] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + PLACED ( 719460 1296180 ) N ;
    - amp_data[27] + NET amp_data[27] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + PLACED ( 718620 1296180 ) N ;
    - amp_data[28] + NET amp_data[28] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -100 -360 ) ( 100 360 )
        + PLACED ( 714420 1296180 ) N ;
    - amp_data[29] + NET amp_data[29] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + PLACED ( 748020 1296180 ) N ;
    - amp_data[2] + NET amp_data[2] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + PLACED ( 711060 1296180 ) N ;
    - amp_data[30] + NET amp_data[30] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + PLACED ( 735420 1296180 ) N ;
    - amp_data[31] + NET amp_data[31] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -100 -360 ) ( 100 360 )
        + PLACED ( 713580 1296180 ) N ;
    - amp_data[3] + NET amp_data[3] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + PLACED ( 714420 1296180 ) N ;
    - amp_data[4] + NET amp_data[4] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + PLACED ( 732900 1296180 ) N ;
    - amp_data[5] + NET amp_data[5] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + PLACED ( 708540 1296180 ) N ;
    - amp_data[6] + NET amp_data[6] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + PLACED ( 711900 1296180 ) N ;
    - amp_data[7] + NET amp_data[7] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + PLACED ( 726180 1296180 ) N ;
    - amp_data[8] + NET amp_data[8] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + PLACED ( 710220 1296180 ) N ;
    - amp_data[9] + NET amp_data[9] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + PLACED ( 723660 1296180 ) N ;
    - amp_valid + NET amp_valid + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + PLACED ( 360 648000 ) E ;
    - cfg_tone_freq[0] + NET cfg_tone_freq[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + PLACED ( 697620 1296180 ) N ;
    - cfg_tone_freq[10] + NET cfg_tone_freq[10] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -100 -360 ) ( 100 360 )
        + PLACED ( 751380 1296180 ) N ;
    - cfg_tone_freq[11] + NET cfg_tone_freq[11] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + PLACED ( 758100 1296180 ) N ;
    - cfg_tone_freq[12] + NET cfg_tone_freq[12] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + PLACED ( 757260 1296180 ) N ;
    - cfg_tone_freq[13] + NET cfg_tone_freq[13] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + PLACED ( 745500 1296180 ) N ;
    - cfg_tone_freq[14] + NET cfg_tone_freq[14] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -100 -360 ) ( 100 360 )
        + PLACED ( 735420 1296180 ) N ;
    - cfg_tone_freq[15] + NET cfg_tone_freq[15] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + PLACED ( 753060 1296180 ) N ;
    - cfg_tone_freq[16] + NET cfg_tone_freq[16] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -100 -360 ) ( 100 360 )
        + PLACED ( 748020 1296180 ) N ;
    - cfg_tone_freq[17] + NET cfg_tone_freq[17] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -100 -360 ) ( 100 360 )
        + PLACED ( 704340 1296180 ) N ;
    - cfg_tone_freq[18] + NET cfg_tone_freq[18] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -100 -360 ) ( 100 360 )
        + PLACED ( 739620 1296180 ) N ;
    - cfg_tone_freq[19] + NET cfg_tone_freq[19] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + PLACED ( 731220 1296180 ) N ;
    - cfg_tone_freq[1] + NET cfg_tone_freq[1] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + PLACED ( 699300 1296180 ) N ;
    - cfg_tone_freq[20] + NET cfg_tone_freq[20] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -100 -360 ) ( 100 360 )
        + PLACED ( 757260 1296180 ) N ;
    - cfg_tone_freq[21] + NET cfg_tone_freq[21] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -100 -360 ) ( 100 360 )
        + PLACED ( 758940 1296180 ) N ;
    - cfg_tone_freq[22] + NET cfg_tone_freq[22] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -100 -360 ) ( 100 360 )
        + PLACED ( 758100 1296180 ) N ;
    - cfg_tone_freq[23] + NET cfg_tone_freq[23] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + PLACED ( 758940 1296180 ) N ;
    - cfg_tone_freq[2] + NET cfg_tone_freq[2] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + PLACED ( 700980 1296180 ) N ;
    - cfg_tone_freq[3] + NET cfg_tone_freq[3] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -100 -360 ) ( 100 360 )
        + PLACED ( 700980 1296180 ) N ;
    - cfg_tone_freq[4] + NET cfg_tone_freq[4] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + PLACED ( 700140 1296180 ) N ;
    - cfg_tone_freq[5] + NET cfg_tone_freq[5] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -100 -360 ) ( 100 360 )
        + PLACED ( 700140 1296180 ) N ;
    - cfg_tone_freq[6] + NET cfg_tone_freq[6] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + PLACED ( 704340 1296180 ) N ;
    - cfg_tone_freq[7] + NET cfg_tone_freq[7] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + PLACED ( 707700 1296180 ) N ;
    - cfg_tone_freq[8] + NET cfg_tone_freq[8] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -100 -360 ) ( 100 360 )
        + PLACED ( 745500 1296180 ) N ;
    - cfg_tone_freq[9] + NET cfg_tone_freq[9] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -100 -360 ) ( 100 360 )
        + PLACED ( 759780 1296180 ) N ;
    - cfg_tone_on + NET cfg_tone_on + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -100 -360 ) ( 100 360 )
        + PLACED ( 719460 1296180 ) N ;
    - clk_core + NET clk_core + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + PLACED ( 725340 1296180 ) N ;
    - core_rst_n + NET core_rst_n + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + PLACED ( 703500 1296180 ) N ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + PLACED ( 690060 360 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + PLACED ( 690900 360 ) N ;
    - scan_in[1] + NET scan_in[1] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -100 -360 ) ( 100 360 )
        + PLACED ( 690060 360 ) N ;
    - scan_in[2] + NET scan_in[2] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + PLACED ( 764820 360 ) N ;
    - scan_in[3] + NET scan_in[3] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -100 -360 ) ( 100 360 )
        + PLACED ( 764820 360 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + PLACED ( 723660 360 ) N ;
    - scan_out[1] + NET scan_out[1] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + PLACED ( 729540 360 ) N ;
    - scan_out[2] + NET scan_out[2] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + PLACED ( 733740 360 ) N ;
    - scan_out[3] + NET scan_out[3] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + PLACED ( 722820 360 ) N ;
    - seq_first + NET seq_first + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + PLACED ( 716940 1296180 ) N ;
    - seq_first_trace + NET seq_first_trace + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + PLACED ( 752220 1296180 ) N ;
    - seq_last_trace + NET seq_last_trace + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -100 -360 ) ( 100 360 )
        + PLACED ( 752220 1296180 ) N ;
    - seq_pos[0] + NET seq_pos[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + PLACED ( 754740 1296180 ) N ;
    - seq_pos[10] + NET seq_pos[10] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -100 -360 ) ( 100 360 )
        + PLACED ( 753060 1296180 ) N ;
    - seq_pos[1] + NET seq_pos[1] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + PLACED ( 751380 1296180 ) N ;
    - seq_pos[2] + NET seq_pos[2] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + PLACED ( 753900 1296180 ) N ;
    - seq_pos[3] + NET seq_pos[3] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + PLACED ( 706860 1296180 ) N ;
    - seq_pos[4] + NET seq_pos[4] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + PLACED ( 701820 1296180 ) N ;
    - seq_pos[5] + NET seq_pos[5] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -100 -360 ) ( 100 360 )
        + PLACED ( 753900 1296180 ) N ;
    - seq_pos[6] + NET seq_pos[6] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -100 -360 ) ( 100 360 )
        + PLACED ( 702660 1296180 ) N ;
    - seq_pos[7] + NET seq_pos[7] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + PLACED ( 739620 1296180 ) N ;
    - seq_pos[8] + NET seq_pos[8] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -100 -360 ) ( 100 360 )
        + PLACED ( 744660 1296180 ) N ;
    - seq_pos[9] + NET seq_pos[9] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + PLACED ( 763980 1296180 ) N ;
    - seq_run + NET seq_run + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + PLACED ( 724500 1296180 ) N ;
    - smp_data[0] + NET smp_data[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -100 -360 ) ( 100 360 )
        + PLACED ( 695100 1296180 ) N ;
    - smp_data[10] + NET smp_data[10] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -100 -360 ) ( 100 360 )
        + PLACED ( 696780 1296180 ) N ;
    - smp_data[11] + NET smp_data[11] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + PLACED ( 702660 1296180 ) N ;
    - smp_data[12] + NET smp_data[12] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + PLACED ( 717780 1296180 ) N ;
    - smp_data[13] + NET smp_data[13] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + PLACED ( 716100 1296180 ) N ;
    - smp_data[14] + NET smp_data[14] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -100 -360 ) ( 100 360 )
        + PLACED ( 717780 1296180 ) N ;
    - smp_data[15] + NET smp_data[15] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + PLACED ( 732060 1296180 ) N ;
    - smp_data[16] + NET smp_data[16] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + PLACED ( 713580 1296180 ) N ;
    - smp_data[17] + NET smp_data[17] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -100 -360 ) ( 100 360 )
        + PLACED ( 728700 1296180 ) N ;
    - smp_data[18] + NET smp_data[18] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + PLACED ( 759780 1296180 ) N ;
    - smp_data[19] + NET smp_data[19] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -100 -360 ) ( 100 360 )
        + PLACED ( 738780 1296180 ) N ;
    - smp_data[1] + NET smp_data[1] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + PLACED ( 695100 1296180 ) N ;
    - smp_data[20] + NET smp_data[20] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + PLACED ( 756420 1296180 ) N ;
    - smp_data[21] + NET smp_data[21] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + PLACED ( 743820 1296180 ) N ;
    - smp_data[22] + NET smp_data[22] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + PLACED ( 765660 1296180 ) N ;
    - smp_data[23] + NET smp_data[23] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + PLACED ( 749700 1296180 ) N ;
    - smp_data[24] + NET smp_data[24] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -100 -360 ) ( 100 360 )
        + PLACED ( 763980 1296180 ) N ;
    - smp_data[25] + NET smp_data[25] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -100 -360 ) ( 100 360 )
        + PLACED ( 765660 1296180 ) N ;
    - smp_data[26] + NET smp_data[26] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + PLACED ( 763140 1296180 ) N ;
    - smp_data[27] + NET smp_data[27] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + PLACED ( 762300 1296180 ) N ;
    - smp_data[28] + NET smp_data[28] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -100 -360 ) ( 100 360 )
        + PLACED ( 764820 1296180 ) N ;
    - smp_data[29] + NET smp_data[29] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -100 -360 ) ( 100 360 )
        + PLACED ( 763140 1296180 ) N ;
    - smp_data[2] + NET smp_data[2] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -100 -360 ) ( 100 360 )
        + PLACED ( 699300 1296180 ) N ;
    - smp_data[30] + NET smp_data[30] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + PLACED ( 760620 1296180 ) N ;
    - smp_data[31] + NET smp_data[31] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + PLACED ( 761460 1296180 ) N ;
    - smp_data[32] + NET smp_data[32] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -100 -360 ) ( 100 360 )
        + PLACED ( 762300 1296180 ) N ;
    - smp_data[33] + NET smp_data[33] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + PLACED ( 764820 1296180 ) N ;
    - smp_data[34] + NET smp_data[34] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -100 -360 ) ( 100 360 )
        + PLACED ( 760620 1296180 ) N ;
    - smp_data[35] + NET smp_data[35] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -100 -360 ) ( 100 360 )
        + PLACED ( 761460 1296180 ) N ;
    - smp_data[36] + NET smp_data[36] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + PLACED ( 694260 1296180 ) N ;
    - smp_data[37] + NET smp_data[37] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -100 -360 ) ( 100 360 )
        + PLACED ( 694260 1296180 ) N ;
    - smp_data[38] + NET smp_data[38] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + PLACED ( 693420 1296180 ) N ;
    - smp_data[39] + NET smp_data[39] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + PLACED ( 691740 1296180 ) N ;
    - smp_data[3] + NET smp_data[3] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -100 -360 ) ( 100 360 )
        + PLACED ( 695940 1296180 ) N ;
    - smp_data[40] + NET smp_data[40] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -100 -360 ) ( 100 360 )
        + PLACED ( 690900 1296180 ) N ;
    - smp_data[41] + NET smp_data[41] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -100 -360 ) ( 100 360 )
        + PLACED ( 690060 1296180 ) N ;
    - smp_data[42] + NET smp_data[42] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + PLACED ( 690900 1296180 ) N ;
    - smp_data[43] + NET smp_data[43] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + PLACED ( 692580 1296180 ) N ;
    - smp_data[44] + NET smp_data[44] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + PLACED ( 690060 1296180 ) N ;
    - smp_data[45] + NET smp_data[45] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -100 -360 ) ( 100 360 )
        + PLACED ( 691740 1296180 ) N ;
    - smp_data[46] + NET smp_data[46] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -100 -360 ) ( 100 360 )
        + PLACED ( 692580 1296180 ) N ;
    - smp_data[47] + NET smp_data[47] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -100 -360 ) ( 100 360 )
        + PLACED ( 693420 1296180 ) N ;
    - smp_data[4] + NET smp_data[4] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -100 -360 ) ( 100 360 )
        + PLACED ( 701820 1296180 ) N ;
    - smp_data[5] + NET smp_data[5] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + PLACED ( 695940 1296180 ) N ;
    - smp_data[6] + NET smp_data[6] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + PLACED ( 698460 1296180 ) N ;
    - smp_data[7] + NET smp_data[7] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + PLACED ( 696780 1296180 ) N ;
    - smp_data[8] + NET smp_data[8] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -100 -360 ) ( 100 360 )
        + PLACED ( 698460 1296180 ) N ;
    - smp_data[9] + NET smp_data[9] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -100 -360 ) ( 100 360 )
        + PLACED ( 697620 1296180 ) N ;
    - smp_valid + NET smp_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -100 -360 ) ( 100 360 )
        + PLACED ( 703500 1296180 ) N ;
    - test_mode + NET test_mode + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + PLACED ( 721140 360 ) N ;
END PINS
END DESIGN
