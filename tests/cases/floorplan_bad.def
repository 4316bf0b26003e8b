VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN ers ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 265680 177120 ) ;
ROW ROW_0 asap7sc7p5t 2160 2160 N DO 4840 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 2160 2430 FS DO 4840 BY 1 STEP 54 0 ;
ROW ROW_638 asap7sc7p5t 2160 174420 N DO 4840 BY 1 STEP 54 0 ;
ROW ROW_639 asap7sc7p5t 2160 174690 FS DO 4840 BY 1 STEP 54 0 ;
COMPONENTS 35 ;
    - u_credit_state fakeram7_128x64 + FIXED ( 164160 153360 ) N ;
    - u_bank0_hi fakeram7_256x256 + FIXED ( 71280 45360 ) N ;
    - u_bank0_lo fakeram7_256x256 + FIXED ( 18144 45360 ) FN ;
    - u_bank1_hi fakeram7_256x256 + FIXED ( 203040 45360 ) FN ;
    - u_bank1_lo fakeram7_256x256 + FIXED ( 149904 45360 ) FN ;
    - u_link0 fakeram7_256x32 + FIXED ( 104544 45360 ) FN ;
    - u_link1 fakeram7_256x32 + FIXED ( 104544 87360 ) FN ;
    - u_reseq_state fakeram_256x128 + FIXED ( 133056 45360 ) N ;
    - chain0_flop0 SDFHx1_ASAP7_75t_R + PLACED ( 10000 10260 ) N ;
    - chain0_flop1 SDFHx1_ASAP7_75t_R + PLACED ( 12000 10260 ) N ;
    - chain1_flop0 SDFHx1_ASAP7_75t_R + PLACED ( 14000 10260 ) N ;
    - chain1_flop1 SDFHx1_ASAP7_75t_R + PLACED ( 16000 10260 ) N ;
    - chain2_flop0 SDFHx1_ASAP7_75t_R + PLACED ( 18000 10260 ) N ;
    - chain2_flop1 SDFHx1_ASAP7_75t_R + PLACED ( 20000 10260 ) N ;
    - chain3_flop0 SDFHx1_ASAP7_75t_R + PLACED ( 22000 10260 ) N ;
    - chain3_flop1 SDFHx1_ASAP7_75t_R + PLACED ( 24000 10260 ) N ;
    - chain4_flop0 SDFHx1_ASAP7_75t_R + PLACED ( 26000 10260 ) N ;
    - chain4_flop1 SDFHx1_ASAP7_75t_R + PLACED ( 28000 10260 ) N ;
    - chain5_flop0 SDFHx1_ASAP7_75t_R + PLACED ( 30000 10260 ) N ;
    - chain5_flop1 SDFHx1_ASAP7_75t_R + PLACED ( 32000 10260 ) N ;
    - chain6_flop0 SDFHx1_ASAP7_75t_R + PLACED ( 34000 10260 ) N ;
    - chain6_flop1 SDFHx1_ASAP7_75t_R + PLACED ( 36000 10260 ) N ;
    - chain7_flop0 SDFHx1_ASAP7_75t_R + PLACED ( 38000 10260 ) N ;
    - chain7_flop1 SDFHx1_ASAP7_75t_R + PLACED ( 40000 10260 ) N ;
    - chain8_flop0 SDFHx1_ASAP7_75t_R + PLACED ( 42000 10260 ) N ;
    - chain8_flop1 SDFHx1_ASAP7_75t_R + PLACED ( 44000 10260 ) N ;
    - chain9_flop0 SDFHx1_ASAP7_75t_R + PLACED ( 46000 10260 ) N ;
    - chain9_flop1 SDFHx1_ASAP7_75t_R + PLACED ( 48000 10260 ) N ;
    - chain10_flop0 SDFHx1_ASAP7_75t_R + PLACED ( 50000 10260 ) N ;
    - chain10_flop1 SDFHx1_ASAP7_75t_R + PLACED ( 52000 10260 ) N ;
    - chain11_flop0 SDFHx1_ASAP7_75t_R + PLACED ( 54000 10260 ) N ;
    - chain11_flop1 SDFHx1_ASAP7_75t_R + PLACED ( 56000 10260 ) N ;
    - chain11_flop2 SDFHx1_ASAP7_75t_R + PLACED ( 58000 10260 ) N ;
    - chain11_flop3 SDFHx1_ASAP7_75t_R + PLACED ( 60000 10260 ) N ;
    - stray_flop SDFHx1_ASAP7_75t_R + PLACED ( 62000 10260 ) N ;
END COMPONENTS
PINS 31 ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -16 -34 ) ( 16 35 )
        + PLACED ( 1000 42 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -16 -34 ) ( 16 35 )
        + PLACED ( 160000 42 ) N ;
    - scan_in[1] + NET scan_in[1] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -16 -34 ) ( 16 35 )
        + PLACED ( 2500 42 ) N ;
    - scan_out[1] + NET scan_out[1] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -16 -34 ) ( 16 35 )
        + PLACED ( 161500 42 ) N ;
    - scan_in[2] + NET scan_in[2] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -16 -34 ) ( 16 35 )
        + PLACED ( 4000 42 ) N ;
    - scan_out[2] + NET scan_out[2] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -16 -34 ) ( 16 35 )
        + PLACED ( 163000 42 ) N ;
    - scan_in[3] + NET scan_in[3] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -16 -34 ) ( 16 35 )
        + PLACED ( 5500 42 ) N ;
    - scan_out[3] + NET scan_out[3] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -16 -34 ) ( 16 35 )
        + PLACED ( 164500 42 ) N ;
    - scan_in[4] + NET scan_in[4] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -16 -34 ) ( 16 35 )
        + PLACED ( 7000 42 ) N ;
    - scan_out[4] + NET scan_out[4] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -16 -34 ) ( 16 35 )
        + PLACED ( 166000 42 ) N ;
    - scan_in[5] + NET scan_in[5] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -16 -34 ) ( 16 35 )
        + PLACED ( 8500 42 ) N ;
    - scan_out[5] + NET scan_out[5] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -16 -34 ) ( 16 35 )
        + PLACED ( 167500 42 ) N ;
    - scan_in[6] + NET scan_in[6] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -16 -34 ) ( 16 35 )
        + PLACED ( 10000 42 ) N ;
    - scan_out[6] + NET scan_out[6] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -16 -34 ) ( 16 35 )
        + PLACED ( 169000 42 ) N ;
    - scan_in[7] + NET scan_in[7] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -16 -34 ) ( 16 35 )
        + PLACED ( 11500 42 ) N ;
    - scan_out[7] + NET scan_out[7] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -16 -34 ) ( 16 35 )
        + PLACED ( 170500 42 ) N ;
    - scan_in[8] + NET scan_in[8] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -16 -34 ) ( 16 35 )
        + PLACED ( 13000 42 ) N ;
    - scan_out[8] + NET scan_out[8] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -16 -34 ) ( 16 35 )
        + PLACED ( 172000 42 ) N ;
    - scan_in[9] + NET scan_in[9] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -16 -34 ) ( 16 35 )
        + PLACED ( 14500 42 ) N ;
    - scan_out[9] + NET scan_out[9] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -16 -34 ) ( 16 35 )
        + PLACED ( 173500 42 ) N ;
    - scan_in[10] + NET scan_in[10] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -16 -34 ) ( 16 35 )
        + PLACED ( 16000 42 ) N ;
    - scan_out[10] + NET scan_out[10] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -16 -34 ) ( 16 35 )
        + PLACED ( 175000 42 ) N ;
    - scan_in[11] + NET scan_in[11] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -16 -34 ) ( 16 35 )
        + PLACED ( 17500 42 ) N ;
    - scan_out[11] + NET scan_out[11] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -16 -34 ) ( 16 35 )
        + PLACED ( 176500 42 ) N ;
    - clk_core + NET clk_core + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M7 ( -16 -34 ) ( 16 35 )
        + PLACED ( 142736 177085 ) N ;
    - rx_valid + NET rx_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M7 ( -16 -34 ) ( 16 35 )
        + PLACED ( 117520 177085 ) N ;
    - cr_grant_valid + NET cr_grant_valid + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M7 ( -16 -34 ) ( 16 35 )
        + PLACED ( 192016 177085 ) N ;
    - tx_valid + NET tx_valid + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M7 ( -16 -34 ) ( 16 35 )
        + PLACED ( 117520 177075 ) N ;
    - pt_in_data[0] + NET pt_in_data[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M6 ( -16 -34 ) ( 16 35 )
        + PLACED ( 35 2320 ) N ;
    - pt_out_data[0] + NET pt_out_data[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M6 ( -16 -34 ) ( 16 35 )
        + PLACED ( 265645 2320 ) N ;
    - cfg_awvalid + NET cfg_awvalid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -16 -34 ) ( 16 35 )
        + PLACED ( 265645 130448 ) N ;
END PINS
BLOCKAGES 2 ;
    - PLACEMENT + PARTIAL 50.000000 RECT ( 51408 45360 ) ( 71280 129360 ) ;
    - PLACEMENT + PARTIAL 50.000000 RECT ( 113184 45360 ) ( 133056 129360 ) ;
END BLOCKAGES
NETS 40 ;
    - scan_in[0] ( PIN scan_in[0] ) ( chain0_flop0 SI ) + USE SIGNAL ;
    - chain0_flop0_qn ( chain0_flop0 QN ) ( chain0_flop1 SI ) + USE SIGNAL ;
    - scan_out[0] ( chain0_flop1 QN ) ( PIN scan_out[0] ) + USE SIGNAL ;
    - scan_in[1] ( PIN scan_in[1] ) ( chain1_flop0 SI ) + USE SIGNAL ;
    - chain1_flop0_qn ( chain1_flop0 QN ) ( chain1_flop1 SI ) + USE SIGNAL ;
    - scan_out[1] ( chain1_flop1 QN ) ( PIN scan_out[1] ) + USE SIGNAL ;
    - scan_in[2] ( PIN scan_in[2] ) ( chain2_flop0 SI ) + USE SIGNAL ;
    - chain2_flop0_qn ( chain2_flop0 QN ) ( chain2_flop1 SI ) + USE SIGNAL ;
    - scan_out[2] ( chain2_flop1 QN ) ( PIN scan_out[2] ) + USE SIGNAL ;
    - scan_in[3] ( PIN scan_in[3] ) ( chain3_flop0 SI ) + USE SIGNAL ;
    - chain3_flop0_qn ( chain3_flop0 QN ) ( chain3_flop1 SI ) + USE SIGNAL ;
    - scan_out[3] ( chain3_flop1 QN ) ( PIN scan_out[3] ) + USE SIGNAL ;
    - scan_in[4] ( PIN scan_in[4] ) ( chain4_flop0 SI ) + USE SIGNAL ;
    - chain4_flop0_qn ( chain4_flop0 QN ) ( chain4_flop1 SI ) + USE SIGNAL ;
    - scan_out[4] ( chain4_flop1 QN ) ( PIN scan_out[4] ) + USE SIGNAL ;
    - scan_in[5] ( PIN scan_in[5] ) ( chain5_flop0 SI ) + USE SIGNAL ;
    - chain5_flop0_qn ( chain5_flop0 QN ) ( chain5_flop1 SI ) + USE SIGNAL ;
    - scan_out[5] ( chain5_flop1 QN ) ( PIN scan_out[5] ) + USE SIGNAL ;
    - scan_in[6] ( PIN scan_in[6] ) ( chain6_flop0 SI ) + USE SIGNAL ;
    - chain6_flop0_qn ( chain6_flop0 QN ) ( chain6_flop1 SI ) + USE SIGNAL ;
    - scan_out[6] ( chain6_flop1 QN ) ( PIN scan_out[6] ) + USE SIGNAL ;
    - scan_in[7] ( PIN scan_in[7] ) ( chain7_flop0 SI ) + USE SIGNAL ;
    - chain7_flop0_qn ( chain7_flop0 QN ) ( chain7_flop1 SI ) + USE SIGNAL ;
    - scan_out[7] ( chain7_flop1 QN ) ( PIN scan_out[7] ) + USE SIGNAL ;
    - scan_in[8] ( PIN scan_in[8] ) ( chain8_flop0 SI ) + USE SIGNAL ;
    - chain8_flop0_qn ( chain8_flop0 QN ) ( chain8_flop1 SI ) + USE SIGNAL ;
    - scan_out[8] ( chain8_flop1 QN ) ( PIN scan_out[8] ) + USE SIGNAL ;
    - scan_in[9] ( PIN scan_in[9] ) ( chain9_flop0 SI ) + USE SIGNAL ;
    - chain9_flop0_qn ( chain9_flop0 QN ) ( chain9_flop1 SI ) + USE SIGNAL ;
    - scan_out[9] ( chain9_flop1 QN ) ( PIN scan_out[9] ) + USE SIGNAL ;
    - scan_in[10] ( PIN scan_in[10] ) ( chain10_flop0 SI ) + USE SIGNAL ;
    - chain10_flop0_qn ( chain10_flop0 QN ) ( chain10_flop1 SI ) + USE SIGNAL ;
    - scan_out[10] ( chain10_flop1 QN ) ( PIN scan_out[10] ) + USE SIGNAL ;
    - scan_in[11] ( PIN scan_in[11] ) ( chain11_flop0 SI ) + USE SIGNAL ;
    - chain11_flop0_qn ( chain11_flop0 QN ) ( chain11_flop1 SI ) + USE SIGNAL ;
    - chain11_flop1_qn ( chain11_flop1 QN ) ( chain11_flop2 SI ) + USE SIGNAL ;
    - chain11_flop2_qn ( chain11_flop2 QN ) ( chain11_flop3 SI ) + USE SIGNAL ;
    - scan_out[11] ( chain11_flop3 QN ) ( PIN scan_out[11] ) + USE SIGNAL ;
    - stray_flop_qn ( stray_flop QN ) ( stray_flop SI ) + USE SIGNAL ;
    - scan_en ( chain0_flop0 SE ) ( chain0_flop1 SE ) ( chain1_flop0 SE ) ( chain1_flop1 SE ) ( chain2_flop0 SE ) ( chain2_flop1 SE ) ( chain3_flop0 SE ) ( chain3_flop1 SE ) ( chain4_flop0 SE ) ( chain4_flop1 SE ) ( chain5_flop0 SE ) ( chain5_flop1 SE ) ( chain6_flop0 SE ) ( chain6_flop1 SE ) ( chain7_flop0 SE ) ( chain7_flop1 SE ) ( chain8_flop0 SE ) ( chain8_flop1 SE ) ( chain9_flop0 SE ) ( chain9_flop1 SE ) ( chain10_flop0 SE ) ( chain10_flop1 SE ) ( chain11_flop0 SE ) ( chain11_flop1 SE ) ( chain11_flop2 SE ) ( chain11_flop3 SE ) ( stray_flop SE ) + USE SIGNAL ;
END NETS
END DESIGN
