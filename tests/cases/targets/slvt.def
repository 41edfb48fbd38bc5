VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN iocu ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 9018 8910 ) ;
ROW ROW_0 asap7sc7p5t 2160 2160 N DO 87 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 2160 2430 FS DO 87 BY 1 STEP 54 0 ;
ROW ROW_2 asap7sc7p5t 2160 2700 N DO 87 BY 1 STEP 54 0 ;
ROW ROW_3 asap7sc7p5t 2160 2970 FS DO 87 BY 1 STEP 54 0 ;
ROW ROW_4 asap7sc7p5t 2160 3240 N DO 87 BY 1 STEP 54 0 ;
ROW ROW_5 asap7sc7p5t 2160 3510 FS DO 87 BY 1 STEP 54 0 ;
ROW ROW_6 asap7sc7p5t 2160 3780 N DO 87 BY 1 STEP 54 0 ;
ROW ROW_7 asap7sc7p5t 2160 4050 FS DO 87 BY 1 STEP 54 0 ;
ROW ROW_8 asap7sc7p5t 2160 4320 N DO 87 BY 1 STEP 54 0 ;
ROW ROW_9 asap7sc7p5t 2160 4590 FS DO 87 BY 1 STEP 54 0 ;
ROW ROW_10 asap7sc7p5t 2160 4860 N DO 87 BY 1 STEP 54 0 ;
ROW ROW_11 asap7sc7p5t 2160 5130 FS DO 87 BY 1 STEP 54 0 ;
ROW ROW_12 asap7sc7p5t 2160 5400 N DO 87 BY 1 STEP 54 0 ;
ROW ROW_13 asap7sc7p5t 2160 5670 FS DO 87 BY 1 STEP 54 0 ;
ROW ROW_14 asap7sc7p5t 2160 5940 N DO 87 BY 1 STEP 54 0 ;
ROW ROW_15 asap7sc7p5t 2160 6210 FS DO 87 BY 1 STEP 54 0 ;
ROW ROW_16 asap7sc7p5t 2160 6480 N DO 87 BY 1 STEP 54 0 ;
COMPONENTS 72 ;
    - chain_0_0 SDFHx1_ASAP7_75t_SL + PLACED ( 2160 2160 ) N ;
    - chain_0_1 SDFHx1_ASAP7_75t_SL + PLACED ( 2538 2430 ) N ;
    - chain_1_0 SDFHx1_ASAP7_75t_SL + PLACED ( 2916 2700 ) N ;
    - chain_1_1 SDFHx1_ASAP7_75t_SL + PLACED ( 3294 2970 ) N ;
    - chain_2_0 SDFHx1_ASAP7_75t_SL + PLACED ( 3672 3240 ) N ;
    - chain_2_1 SDFHx1_ASAP7_75t_SL + PLACED ( 4050 3510 ) N ;
    - chain_3_0 SDFHx1_ASAP7_75t_SL + PLACED ( 4428 3780 ) N ;
    - chain_3_1 SDFHx1_ASAP7_75t_SL + PLACED ( 4806 4050 ) N ;
    - chain_4_0 SDFHx1_ASAP7_75t_SL + PLACED ( 5184 4320 ) N ;
    - chain_4_1 SDFHx1_ASAP7_75t_SL + PLACED ( 2484 4590 ) N ;
    - chain_5_0 SDFHx1_ASAP7_75t_R + PLACED ( 2862 4860 ) N ;
    - chain_5_1 SDFHx1_ASAP7_75t_R + PLACED ( 3240 5130 ) N ;
    - chain_6_0 SDFHx1_ASAP7_75t_R + PLACED ( 3618 5400 ) N ;
    - chain_6_1 SDFHx1_ASAP7_75t_R + PLACED ( 3996 5670 ) N ;
    - chain_7_0 SDFHx1_ASAP7_75t_R + PLACED ( 4374 5940 ) N ;
    - chain_7_1 SDFHx1_ASAP7_75t_R + PLACED ( 4752 6210 ) N ;
    - chain_8_0 SDFHx1_ASAP7_75t_R + PLACED ( 5130 6480 ) N ;
    - chain_8_1 SDFHx1_ASAP7_75t_R + PLACED ( 2430 2160 ) N ;
    - chain_9_0 SDFHx1_ASAP7_75t_R + PLACED ( 2808 2430 ) N ;
    - chain_9_1 SDFHx1_ASAP7_75t_R + PLACED ( 3186 2700 ) N ;
    - chain_10_0 SDFHx1_ASAP7_75t_R + PLACED ( 3564 2970 ) N ;
    - chain_10_1 SDFHx1_ASAP7_75t_R + PLACED ( 3942 3240 ) N ;
    - chain_11_0 SDFHx1_ASAP7_75t_R + PLACED ( 4320 3510 ) N ;
    - chain_11_1 SDFHx1_ASAP7_75t_R + PLACED ( 4698 3780 ) N ;
    - chain_12_0 SDFHx1_ASAP7_75t_R + PLACED ( 5076 4050 ) N ;
    - chain_12_1 SDFHx1_ASAP7_75t_R + PLACED ( 2376 4320 ) N ;
    - chain_13_0 SDFHx1_ASAP7_75t_R + PLACED ( 2754 4590 ) N ;
    - chain_13_1 SDFHx1_ASAP7_75t_R + PLACED ( 3132 4860 ) N ;
    - chain_14_0 SDFHx1_ASAP7_75t_R + PLACED ( 3510 5130 ) N ;
    - chain_14_1 SDFHx1_ASAP7_75t_R + PLACED ( 3888 5400 ) N ;
    - chain_15_0 SDFHx1_ASAP7_75t_R + PLACED ( 4266 5670 ) N ;
    - chain_15_1 SDFHx1_ASAP7_75t_R + PLACED ( 4644 5940 ) N ;
    - buffer_0 BUFx2_ASAP7_75t_SL + PLACED ( 5022 6210 ) N ;
    - buffer_1 BUFx2_ASAP7_75t_SL + PLACED ( 2322 6480 ) N ;
    - buffer_2 BUFx2_ASAP7_75t_SL + PLACED ( 2700 2160 ) N ;
    - buffer_3 BUFx2_ASAP7_75t_SL + PLACED ( 3078 2430 ) N ;
    - inverter_0 INVx1_ASAP7_75t_L + PLACED ( 3456 2700 ) N ;
    - inverter_1 INVx1_ASAP7_75t_L + PLACED ( 3834 2970 ) N ;
    - tap_0 TAPCELL_ASAP7_75t_R + PLACED ( 4212 3240 ) N ;
    - tap_1 TAPCELL_ASAP7_75t_R + PLACED ( 4590 3510 ) N ;
    - tap_2 TAPCELL_ASAP7_75t_R + PLACED ( 4968 3780 ) N ;
    - tap_3 TAPCELL_ASAP7_75t_R + PLACED ( 2268 4050 ) N ;
    - decap_0 DECAPx10_ASAP7_75t_SL + PLACED ( 2646 4320 ) N ;
    - decap_1 DECAPx10_ASAP7_75t_SL + PLACED ( 3024 4590 ) N ;
    - decap_2 DECAPx10_ASAP7_75t_SL + PLACED ( 3402 4860 ) N ;
    - decap_3 DECAPx10_ASAP7_75t_SL + PLACED ( 3780 5130 ) N ;
    - decap_4 DECAPx10_ASAP7_75t_SL + PLACED ( 4158 5400 ) N ;
    - decap_5 DECAPx10_ASAP7_75t_SL + PLACED ( 4536 5670 ) N ;
    - decap_6 DECAPx10_ASAP7_75t_SL + PLACED ( 4914 5940 ) N ;
    - decap_7 DECAPx10_ASAP7_75t_SL + PLACED ( 2214 6210 ) N ;
    - decap_8 DECAPx10_ASAP7_75t_SL + PLACED ( 2592 6480 ) N ;
    - decap_9 DECAPx10_ASAP7_75t_SL + PLACED ( 2970 2160 ) N ;
    - decap_10 DECAPx10_ASAP7_75t_SL + PLACED ( 3348 2430 ) N ;
    - decap_11 DECAPx10_ASAP7_75t_SL + PLACED ( 3726 2700 ) N ;
    - decap_12 DECAPx10_ASAP7_75t_SL + PLACED ( 4104 2970 ) N ;
    - decap_13 DECAPx10_ASAP7_75t_SL + PLACED ( 4482 3240 ) N ;
    - decap_14 DECAPx10_ASAP7_75t_SL + PLACED ( 4860 3510 ) N ;
    - decap_15 DECAPx10_ASAP7_75t_SL + PLACED ( 2160 3780 ) N ;
    - decap_16 DECAPx10_ASAP7_75t_SL + PLACED ( 2538 4050 ) N ;
    - decap_17 DECAPx10_ASAP7_75t_SL + PLACED ( 2916 4320 ) N ;
    - decap_18 DECAPx10_ASAP7_75t_SL + PLACED ( 3294 4590 ) N ;
    - decap_19 DECAPx10_ASAP7_75t_SL + PLACED ( 3672 4860 ) N ;
    - fill_0 FILLERxp5_ASAP7_75t_SL + PLACED ( 4050 5130 ) N ;
    - fill_1 FILLERxp5_ASAP7_75t_SL + PLACED ( 4428 5400 ) N ;
    - fill_2 FILLERxp5_ASAP7_75t_SL + PLACED ( 4806 5670 ) N ;
    - fill_3 FILLERxp5_ASAP7_75t_SL + PLACED ( 5184 5940 ) N ;
    - fill_4 FILLERxp5_ASAP7_75t_SL + PLACED ( 2484 6210 ) N ;
    - fill_5 FILLERxp5_ASAP7_75t_SL + PLACED ( 2862 6480 ) N ;
    - fill_6 FILLERxp5_ASAP7_75t_SL + PLACED ( 3240 2160 ) N ;
    - fill_7 FILLERxp5_ASAP7_75t_SL + PLACED ( 3618 2430 ) N ;
    - fill_8 FILLERxp5_ASAP7_75t_SL + PLACED ( 3996 2700 ) N ;
    - fill_9 FILLERxp5_ASAP7_75t_SL + PLACED ( 4374 2970 ) N ;
END COMPONENTS
PINS 32 ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -200 ) ( 12 200 ) + FIXED ( 2160 200 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -200 ) ( 12 200 ) + FIXED ( 2376 200 ) N ;
    - scan_in[1] + NET scan_in[1] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -200 ) ( 12 200 ) + FIXED ( 2592 200 ) N ;
    - scan_out[1] + NET scan_out[1] + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -200 ) ( 12 200 ) + FIXED ( 2808 200 ) N ;
    - scan_in[2] + NET scan_in[2] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -200 ) ( 12 200 ) + FIXED ( 3024 200 ) N ;
    - scan_out[2] + NET scan_out[2] + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -200 ) ( 12 200 ) + FIXED ( 3240 200 ) N ;
    - scan_in[3] + NET scan_in[3] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -200 ) ( 12 200 ) + FIXED ( 3456 200 ) N ;
    - scan_out[3] + NET scan_out[3] + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -200 ) ( 12 200 ) + FIXED ( 3672 200 ) N ;
    - scan_in[4] + NET scan_in[4] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -200 ) ( 12 200 ) + FIXED ( 3888 200 ) N ;
    - scan_out[4] + NET scan_out[4] + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -200 ) ( 12 200 ) + FIXED ( 4104 200 ) N ;
    - scan_in[5] + NET scan_in[5] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -200 ) ( 12 200 ) + FIXED ( 4320 200 ) N ;
    - scan_out[5] + NET scan_out[5] + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -200 ) ( 12 200 ) + FIXED ( 4536 200 ) N ;
    - scan_in[6] + NET scan_in[6] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -200 ) ( 12 200 ) + FIXED ( 4752 200 ) N ;
    - scan_out[6] + NET scan_out[6] + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -200 ) ( 12 200 ) + FIXED ( 4968 200 ) N ;
    - scan_in[7] + NET scan_in[7] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -200 ) ( 12 200 ) + FIXED ( 5184 200 ) N ;
    - scan_out[7] + NET scan_out[7] + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -200 ) ( 12 200 ) + FIXED ( 5400 200 ) N ;
    - scan_in[8] + NET scan_in[8] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -200 ) ( 12 200 ) + FIXED ( 5616 200 ) N ;
    - scan_out[8] + NET scan_out[8] + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -200 ) ( 12 200 ) + FIXED ( 5832 200 ) N ;
    - scan_in[9] + NET scan_in[9] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -200 ) ( 12 200 ) + FIXED ( 6048 200 ) N ;
    - scan_out[9] + NET scan_out[9] + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -200 ) ( 12 200 ) + FIXED ( 6264 200 ) N ;
    - scan_in[10] + NET scan_in[10] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -200 ) ( 12 200 ) + FIXED ( 6480 200 ) N ;
    - scan_out[10] + NET scan_out[10] + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -200 ) ( 12 200 ) + FIXED ( 6696 200 ) N ;
    - scan_in[11] + NET scan_in[11] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -200 ) ( 12 200 ) + FIXED ( 6912 200 ) N ;
    - scan_out[11] + NET scan_out[11] + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -200 ) ( 12 200 ) + FIXED ( 7128 200 ) N ;
    - scan_in[12] + NET scan_in[12] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -200 ) ( 12 200 ) + FIXED ( 7344 200 ) N ;
    - scan_out[12] + NET scan_out[12] + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -200 ) ( 12 200 ) + FIXED ( 7560 200 ) N ;
    - scan_in[13] + NET scan_in[13] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -200 ) ( 12 200 ) + FIXED ( 7776 200 ) N ;
    - scan_out[13] + NET scan_out[13] + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -200 ) ( 12 200 ) + FIXED ( 7992 200 ) N ;
    - scan_in[14] + NET scan_in[14] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -200 ) ( 12 200 ) + FIXED ( 8208 200 ) N ;
    - scan_out[14] + NET scan_out[14] + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -200 ) ( 12 200 ) + FIXED ( 8424 200 ) N ;
    - scan_in[15] + NET scan_in[15] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -200 ) ( 12 200 ) + FIXED ( 8640 200 ) N ;
    - scan_out[15] + NET scan_out[15] + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -200 ) ( 12 200 ) + FIXED ( 8856 200 ) N ;
END PINS
NETS 48 ;
    - scan_in[0] ( PIN scan_in[0] ) ( chain_0_0 SI ) ;
    - chain_0_0_q ( chain_0_0 QN ) ( chain_0_1 SI ) ( chain_0_1 D ) ;
    - scan_out[0] ( PIN scan_out[0] ) ( chain_0_1 QN ) ;
    - scan_in[1] ( PIN scan_in[1] ) ( chain_1_0 SI ) ;
    - chain_1_0_q ( chain_1_0 QN ) ( chain_1_1 SI ) ( chain_1_1 D ) ;
    - scan_out[1] ( PIN scan_out[1] ) ( chain_1_1 QN ) ;
    - scan_in[2] ( PIN scan_in[2] ) ( chain_2_0 SI ) ;
    - chain_2_0_q ( chain_2_0 QN ) ( chain_2_1 SI ) ( chain_2_1 D ) ;
    - scan_out[2] ( PIN scan_out[2] ) ( chain_2_1 QN ) ;
    - scan_in[3] ( PIN scan_in[3] ) ( chain_3_0 SI ) ;
    - chain_3_0_q ( chain_3_0 QN ) ( chain_3_1 SI ) ( chain_3_1 D ) ;
    - scan_out[3] ( PIN scan_out[3] ) ( chain_3_1 QN ) ;
    - scan_in[4] ( PIN scan_in[4] ) ( chain_4_0 SI ) ;
    - chain_4_0_q ( chain_4_0 QN ) ( chain_4_1 SI ) ( chain_4_1 D ) ;
    - scan_out[4] ( PIN scan_out[4] ) ( chain_4_1 QN ) ;
    - scan_in[5] ( PIN scan_in[5] ) ( chain_5_0 SI ) ;
    - chain_5_0_q ( chain_5_0 QN ) ( chain_5_1 SI ) ( chain_5_1 D ) ;
    - scan_out[5] ( PIN scan_out[5] ) ( chain_5_1 QN ) ;
    - scan_in[6] ( PIN scan_in[6] ) ( chain_6_0 SI ) ;
    - chain_6_0_q ( chain_6_0 QN ) ( chain_6_1 SI ) ( chain_6_1 D ) ;
    - scan_out[6] ( PIN scan_out[6] ) ( chain_6_1 QN ) ;
    - scan_in[7] ( PIN scan_in[7] ) ( chain_7_0 SI ) ;
    - chain_7_0_q ( chain_7_0 QN ) ( chain_7_1 SI ) ( chain_7_1 D ) ;
    - scan_out[7] ( PIN scan_out[7] ) ( chain_7_1 QN ) ;
    - scan_in[8] ( PIN scan_in[8] ) ( chain_8_0 SI ) ;
    - chain_8_0_q ( chain_8_0 QN ) ( chain_8_1 SI ) ( chain_8_1 D ) ;
    - scan_out[8] ( PIN scan_out[8] ) ( chain_8_1 QN ) ;
    - scan_in[9] ( PIN scan_in[9] ) ( chain_9_0 SI ) ;
    - chain_9_0_q ( chain_9_0 QN ) ( chain_9_1 SI ) ( chain_9_1 D ) ;
    - scan_out[9] ( PIN scan_out[9] ) ( chain_9_1 QN ) ;
    - scan_in[10] ( PIN scan_in[10] ) ( chain_10_0 SI ) ;
    - chain_10_0_q ( chain_10_0 QN ) ( chain_10_1 SI ) ( chain_10_1 D ) ;
    - scan_out[10] ( PIN scan_out[10] ) ( chain_10_1 QN ) ;
    - scan_in[11] ( PIN scan_in[11] ) ( chain_11_0 SI ) ;
    - chain_11_0_q ( chain_11_0 QN ) ( chain_11_1 SI ) ( chain_11_1 D ) ;
    - scan_out[11] ( PIN scan_out[11] ) ( chain_11_1 QN ) ;
    - scan_in[12] ( PIN scan_in[12] ) ( chain_12_0 SI ) ;
    - chain_12_0_q ( chain_12_0 QN ) ( chain_12_1 SI ) ( chain_12_1 D ) ;
    - scan_out[12] ( PIN scan_out[12] ) ( chain_12_1 QN ) ;
    - scan_in[13] ( PIN scan_in[13] ) ( chain_13_0 SI ) ;
    - chain_13_0_q ( chain_13_0 QN ) ( chain_13_1 SI ) ( chain_13_1 D ) ;
    - scan_out[13] ( PIN scan_out[13] ) ( chain_13_1 QN ) ;
    - scan_in[14] ( PIN scan_in[14] ) ( chain_14_0 SI ) ;
    - chain_14_0_q ( chain_14_0 QN ) ( chain_14_1 SI ) ( chain_14_1 D ) ;
    - scan_out[14] ( PIN scan_out[14] ) ( chain_14_1 QN ) ;
    - scan_in[15] ( PIN scan_in[15] ) ( chain_15_0 SI ) ;
    - chain_15_0_q ( chain_15_0 QN ) ( chain_15_1 SI ) ( chain_15_1 D ) ;
    - scan_out[15] ( PIN scan_out[15] ) ( chain_15_1 QN ) ;
END NETS
END DESIGN
