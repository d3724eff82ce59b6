VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN ctx_top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 43200 21600 ) ;
ROW ROW_0 asap7sc7p5t 2160 2160 N DO 720 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 2160 2430 FS DO 720 BY 1 STEP 54 0 ;
ROW ROW_2 asap7sc7p5t 2160 2700 N DO 720 BY 1 STEP 54 0 ;
ROW ROW_3 asap7sc7p5t 2160 2970 FS DO 720 BY 1 STEP 54 0 ;
ROW ROW_4 asap7sc7p5t 2160 3240 N DO 720 BY 1 STEP 54 0 ;
ROW ROW_5 asap7sc7p5t 2160 3510 FS DO 720 BY 1 STEP 54 0 ;
ROW ROW_6 asap7sc7p5t 2160 3780 N DO 720 BY 1 STEP 54 0 ;
ROW ROW_7 asap7sc7p5t 2160 4050 FS DO 720 BY 1 STEP 54 0 ;
ROW ROW_8 asap7sc7p5t 2160 4320 N DO 720 BY 1 STEP 54 0 ;
ROW ROW_9 asap7sc7p5t 2160 4590 FS DO 720 BY 1 STEP 54 0 ;
ROW ROW_10 asap7sc7p5t 2160 4860 N DO 720 BY 1 STEP 54 0 ;
ROW ROW_11 asap7sc7p5t 2160 5130 FS DO 720 BY 1 STEP 54 0 ;
ROW ROW_12 asap7sc7p5t 2160 5400 N DO 720 BY 1 STEP 54 0 ;
ROW ROW_13 asap7sc7p5t 2160 5670 FS DO 720 BY 1 STEP 54 0 ;
ROW ROW_14 asap7sc7p5t 2160 5940 N DO 720 BY 1 STEP 54 0 ;
ROW ROW_15 asap7sc7p5t 2160 6210 FS DO 720 BY 1 STEP 54 0 ;
ROW ROW_16 asap7sc7p5t 2160 6480 N DO 720 BY 1 STEP 54 0 ;
ROW ROW_17 asap7sc7p5t 2160 6750 FS DO 720 BY 1 STEP 54 0 ;
ROW ROW_18 asap7sc7p5t 2160 7020 N DO 720 BY 1 STEP 54 0 ;
ROW ROW_19 asap7sc7p5t 2160 7290 FS DO 720 BY 1 STEP 54 0 ;
ROW ROW_20 asap7sc7p5t 2160 7560 N DO 720 BY 1 STEP 54 0 ;
ROW ROW_21 asap7sc7p5t 2160 7830 FS DO 720 BY 1 STEP 54 0 ;
ROW ROW_22 asap7sc7p5t 2160 8100 N DO 720 BY 1 STEP 54 0 ;
ROW ROW_23 asap7sc7p5t 2160 8370 FS DO 720 BY 1 STEP 54 0 ;
ROW ROW_24 asap7sc7p5t 2160 8640 N DO 720 BY 1 STEP 54 0 ;
ROW ROW_25 asap7sc7p5t 2160 8910 FS DO 720 BY 1 STEP 54 0 ;
ROW ROW_26 asap7sc7p5t 2160 9180 N DO 720 BY 1 STEP 54 0 ;
ROW ROW_27 asap7sc7p5t 2160 9450 FS DO 720 BY 1 STEP 54 0 ;
ROW ROW_28 asap7sc7p5t 2160 9720 N DO 720 BY 1 STEP 54 0 ;
ROW ROW_29 asap7sc7p5t 2160 9990 FS DO 720 BY 1 STEP 54 0 ;
ROW ROW_30 asap7sc7p5t 2160 10260 N DO 720 BY 1 STEP 54 0 ;
ROW ROW_31 asap7sc7p5t 2160 10530 FS DO 720 BY 1 STEP 54 0 ;
ROW ROW_32 asap7sc7p5t 2160 10800 N DO 720 BY 1 STEP 54 0 ;
ROW ROW_33 asap7sc7p5t 2160 11070 FS DO 720 BY 1 STEP 54 0 ;
ROW ROW_34 asap7sc7p5t 2160 11340 N DO 720 BY 1 STEP 54 0 ;
ROW ROW_35 asap7sc7p5t 2160 11610 FS DO 720 BY 1 STEP 54 0 ;
ROW ROW_36 asap7sc7p5t 2160 11880 N DO 720 BY 1 STEP 54 0 ;
ROW ROW_37 asap7sc7p5t 2160 12150 FS DO 720 BY 1 STEP 54 0 ;
ROW ROW_38 asap7sc7p5t 2160 12420 N DO 720 BY 1 STEP 54 0 ;
ROW ROW_39 asap7sc7p5t 2160 12690 FS DO 720 BY 1 STEP 54 0 ;
ROW ROW_40 asap7sc7p5t 2160 12960 N DO 720 BY 1 STEP 54 0 ;
ROW ROW_41 asap7sc7p5t 2160 13230 FS DO 720 BY 1 STEP 54 0 ;
ROW ROW_42 asap7sc7p5t 2160 13500 N DO 720 BY 1 STEP 54 0 ;
ROW ROW_43 asap7sc7p5t 2160 13770 FS DO 720 BY 1 STEP 54 0 ;
ROW ROW_44 asap7sc7p5t 2160 14040 N DO 720 BY 1 STEP 54 0 ;
ROW ROW_45 asap7sc7p5t 2160 14310 FS DO 720 BY 1 STEP 54 0 ;
ROW ROW_46 asap7sc7p5t 2160 14580 N DO 720 BY 1 STEP 54 0 ;
ROW ROW_47 asap7sc7p5t 2160 14850 FS DO 720 BY 1 STEP 54 0 ;
ROW ROW_48 asap7sc7p5t 2160 15120 N DO 720 BY 1 STEP 54 0 ;
ROW ROW_49 asap7sc7p5t 2160 15390 FS DO 720 BY 1 STEP 54 0 ;
ROW ROW_50 asap7sc7p5t 2160 15660 N DO 720 BY 1 STEP 54 0 ;
ROW ROW_51 asap7sc7p5t 2160 15930 FS DO 720 BY 1 STEP 54 0 ;
ROW ROW_52 asap7sc7p5t 2160 16200 N DO 720 BY 1 STEP 54 0 ;
ROW ROW_53 asap7sc7p5t 2160 16470 FS DO 720 BY 1 STEP 54 0 ;
ROW ROW_54 asap7sc7p5t 2160 16740 N DO 720 BY 1 STEP 54 0 ;
ROW ROW_55 asap7sc7p5t 2160 17010 FS DO 720 BY 1 STEP 54 0 ;
ROW ROW_56 asap7sc7p5t 2160 17280 N DO 720 BY 1 STEP 54 0 ;
ROW ROW_57 asap7sc7p5t 2160 17550 FS DO 720 BY 1 STEP 54 0 ;
ROW ROW_58 asap7sc7p5t 2160 17820 N DO 720 BY 1 STEP 54 0 ;
ROW ROW_59 asap7sc7p5t 2160 18090 FS DO 720 BY 1 STEP 54 0 ;
ROW ROW_60 asap7sc7p5t 2160 18360 N DO 720 BY 1 STEP 54 0 ;
ROW ROW_61 asap7sc7p5t 2160 18630 FS DO 720 BY 1 STEP 54 0 ;
ROW ROW_62 asap7sc7p5t 2160 18900 N DO 720 BY 1 STEP 54 0 ;
ROW ROW_63 asap7sc7p5t 2160 19170 FS DO 720 BY 1 STEP 54 0 ;
TRACKS X 116 DO 539 STEP 80 LAYER Pad ;
TRACKS Y 116 DO 269 STEP 80 LAYER Pad ;
TRACKS X 116 DO 539 STEP 80 LAYER M9 ;
TRACKS Y 116 DO 269 STEP 80 LAYER M9 ;
TRACKS X 116 DO 539 STEP 80 LAYER M8 ;
TRACKS Y 116 DO 269 STEP 80 LAYER M8 ;
TRACKS X 16 DO 675 STEP 64 LAYER M7 ;
TRACKS Y 16 DO 338 STEP 64 LAYER M7 ;
TRACKS X 60 DO 899 STEP 48 LAYER M6 ;
TRACKS Y 16 DO 338 STEP 64 LAYER M6 ;
TRACKS X 12 DO 900 STEP 48 LAYER M5 ;
TRACKS Y 12 DO 450 STEP 48 LAYER M5 ;
TRACKS X 45 DO 1199 STEP 36 LAYER M4 ;
TRACKS Y 12 DO 450 STEP 48 LAYER M4 ;
TRACKS X 9 DO 1200 STEP 36 LAYER M3 ;
TRACKS Y 9 DO 600 STEP 36 LAYER M3 ;
TRACKS X 9 DO 1200 STEP 36 LAYER M2 ;
TRACKS X 9 DO 1200 STEP 36 LAYER M2 ;
TRACKS X 9 DO 1200 STEP 36 LAYER M2 ;
TRACKS X 9 DO 1200 STEP 36 LAYER M2 ;
TRACKS X 9 DO 1200 STEP 36 LAYER M2 ;
TRACKS X 9 DO 1200 STEP 36 LAYER M2 ;
TRACKS X 9 DO 1200 STEP 36 LAYER M2 ;
TRACKS Y 45 DO 80 STEP 270 LAYER M2 ;
TRACKS Y 81 DO 80 STEP 270 LAYER M2 ;
TRACKS Y 117 DO 80 STEP 270 LAYER M2 ;
TRACKS Y 153 DO 80 STEP 270 LAYER M2 ;
TRACKS Y 189 DO 80 STEP 270 LAYER M2 ;
TRACKS Y 225 DO 80 STEP 270 LAYER M2 ;
TRACKS Y 270 DO 79 STEP 270 LAYER M2 ;
TRACKS X 9 DO 1200 STEP 36 LAYER M1 ;
TRACKS Y 9 DO 600 STEP 36 LAYER M1 ;
COMPONENTS 198 ;
    - ack_out INVx1_ASAP7_75t_R + PLACED ( 21978 2160 ) N ;
    - delay_n1 BUFx2_ASAP7_75t_R + PLACED ( 18468 2430 ) FS ;
    - delay_n10 BUFx2_ASAP7_75t_R + PLACED ( 17388 2700 ) N ;
    - delay_n100 BUFx2_ASAP7_75t_SL + PLACED ( 24840 6750 ) FS ;
    - delay_n101 BUFx2_ASAP7_75t_SL + PLACED ( 24840 7020 ) N ;
    - delay_n102 BUFx2_ASAP7_75t_SL + PLACED ( 25110 6750 ) FS ;
    - delay_n103 BUFx2_ASAP7_75t_SL + PLACED ( 25110 7020 ) N ;
    - delay_n104 BUFx2_ASAP7_75t_SL + PLACED ( 25380 6750 ) FS ;
    - delay_n105 BUFx2_ASAP7_75t_SL + PLACED ( 25380 7020 ) N ;
    - delay_n106 BUFx2_ASAP7_75t_SL + PLACED ( 25650 6750 ) FS ;
    - delay_n107 BUFx2_ASAP7_75t_SL + PLACED ( 25650 7020 ) N ;
    - delay_n108 BUFx2_ASAP7_75t_SL + PLACED ( 25920 6750 ) FS ;
    - delay_n109 BUFx2_ASAP7_75t_SL + PLACED ( 25920 7020 ) N ;
    - delay_n11 BUFx2_ASAP7_75t_R + PLACED ( 17550 2970 ) FS ;
    - delay_n110 BUFx2_ASAP7_75t_SL + PLACED ( 26190 6750 ) FS ;
    - delay_n111 BUFx2_ASAP7_75t_SL + PLACED ( 26190 7020 ) N ;
    - delay_n112 BUFx2_ASAP7_75t_SL + PLACED ( 26460 6750 ) FS ;
    - delay_n113 BUFx2_ASAP7_75t_SL + PLACED ( 26460 7020 ) N ;
    - delay_n114 BUFx2_ASAP7_75t_SL + PLACED ( 26730 6480 ) N ;
    - delay_n115 BUFx2_ASAP7_75t_SL + PLACED ( 26730 6750 ) FS ;
    - delay_n116 BUFx2_ASAP7_75t_SL + PLACED ( 27000 6480 ) N ;
    - delay_n117 BUFx2_ASAP7_75t_SL + PLACED ( 27054 6750 ) FS ;
    - delay_n118 BUFx2_ASAP7_75t_SL + PLACED ( 27324 6480 ) N ;
    - delay_n119 BUFx2_ASAP7_75t_SL + PLACED ( 27324 6750 ) FS ;
    - delay_n12 BUFx2_ASAP7_75t_R + PLACED ( 17280 2970 ) FS ;
    - delay_n120 BUFx2_ASAP7_75t_SL + PLACED ( 27648 6210 ) FS ;
    - delay_n121 BUFx2_ASAP7_75t_SL + PLACED ( 27648 6480 ) N ;
    - delay_n122 BUFx2_ASAP7_75t_SL + PLACED ( 27918 6480 ) N ;
    - delay_n123 BUFx2_ASAP7_75t_SL + PLACED ( 28188 6480 ) N ;
    - delay_n124 BUFx2_ASAP7_75t_SL + PLACED ( 28188 6750 ) FS ;
    - delay_n125 BUFx2_ASAP7_75t_SL + PLACED ( 28242 5940 ) N ;
    - delay_n13 BUFx2_ASAP7_75t_R + PLACED ( 17280 3240 ) N ;
    - delay_n137 BUFx2_ASAP7_75t_SL + PLACED ( 25866 2430 ) FS ;
    - delay_n138 BUFx2_ASAP7_75t_SL + PLACED ( 26136 2430 ) FS ;
    - delay_n139 BUFx2_ASAP7_75t_SL + PLACED ( 26406 2430 ) FS ;
    - delay_n14 BUFx2_ASAP7_75t_R + PLACED ( 17064 3510 ) FS ;
    - delay_n140 BUFx2_ASAP7_75t_SL + PLACED ( 26676 2430 ) FS ;
    - delay_n141 BUFx2_ASAP7_75t_SL + PLACED ( 26676 2160 ) N ;
    - delay_n142 BUFx2_ASAP7_75t_SL + PLACED ( 27000 2430 ) FS ;
    - delay_n143 BUFx2_ASAP7_75t_SL + PLACED ( 27000 2160 ) N ;
    - delay_n144 BUFx2_ASAP7_75t_SL + PLACED ( 27270 2700 ) N ;
    - delay_n145 BUFx2_ASAP7_75t_SL + PLACED ( 27270 2430 ) FS ;
    - delay_n146 BUFx2_ASAP7_75t_SL + PLACED ( 27540 2700 ) N ;
    - delay_n147 BUFx2_ASAP7_75t_SL + PLACED ( 27540 2430 ) FS ;
    - delay_n148 BUFx2_ASAP7_75t_SL + PLACED ( 27810 2700 ) N ;
    - delay_n149 BUFx2_ASAP7_75t_SL + PLACED ( 27810 2430 ) FS ;
    - delay_n15 BUFx2_ASAP7_75t_R + PLACED ( 17334 3510 ) FS ;
    - delay_n150 BUFx2_ASAP7_75t_SL + PLACED ( 28026 2970 ) FS ;
    - delay_n151 BUFx2_ASAP7_75t_SL + PLACED ( 28080 2430 ) FS ;
    - delay_n152 BUFx2_ASAP7_75t_SL + PLACED ( 28296 2970 ) FS ;
    - delay_n16 BUFx2_ASAP7_75t_R + PLACED ( 17226 3780 ) N ;
    - delay_n17 BUFx2_ASAP7_75t_R + PLACED ( 17496 3780 ) N ;
    - delay_n18 BUFx2_ASAP7_75t_R + PLACED ( 17766 3510 ) FS ;
    - delay_n19 BUFx2_ASAP7_75t_R + PLACED ( 17766 3780 ) N ;
    - delay_n2 BUFx2_ASAP7_75t_R + PLACED ( 18198 2430 ) FS ;
    - delay_n20 BUFx2_ASAP7_75t_R + PLACED ( 18036 3510 ) FS ;
    - delay_n21 BUFx2_ASAP7_75t_R + PLACED ( 18036 3780 ) N ;
    - delay_n22 BUFx2_ASAP7_75t_R + PLACED ( 18306 3780 ) N ;
    - delay_n23 BUFx2_ASAP7_75t_R + PLACED ( 18306 4050 ) FS ;
    - delay_n24 BUFx2_ASAP7_75t_R + PLACED ( 18468 3510 ) FS ;
    - delay_n25 BUFx2_ASAP7_75t_R + PLACED ( 18468 3240 ) N ;
    - delay_n26 BUFx2_ASAP7_75t_R + PLACED ( 18738 3510 ) FS ;
    - delay_n27 BUFx2_ASAP7_75t_R + PLACED ( 18576 2970 ) FS ;
    - delay_n28 BUFx2_ASAP7_75t_R + PLACED ( 18846 3240 ) N ;
    - delay_n29 BUFx2_ASAP7_75t_R + PLACED ( 18846 2970 ) FS ;
    - delay_n3 BUFx2_ASAP7_75t_R + PLACED ( 18252 2160 ) N ;
    - delay_n30 BUFx2_ASAP7_75t_R + PLACED ( 19116 2970 ) FS ;
    - delay_n4 BUFx2_ASAP7_75t_R + PLACED ( 17928 2430 ) FS ;
    - delay_n5 BUFx2_ASAP7_75t_R + PLACED ( 18036 2700 ) N ;
    - delay_n56 BUFx2_ASAP7_75t_SL + PLACED ( 20898 6480 ) N ;
    - delay_n57 BUFx2_ASAP7_75t_SL + PLACED ( 21168 6480 ) N ;
    - delay_n58 BUFx2_ASAP7_75t_SL + PLACED ( 21438 6480 ) N ;
    - delay_n59 BUFx2_ASAP7_75t_SL + PLACED ( 21384 6750 ) FS ;
    - delay_n6 BUFx2_ASAP7_75t_R + PLACED ( 17928 2160 ) N ;
    - delay_n60 BUFx2_ASAP7_75t_SL + PLACED ( 21384 7020 ) N ;
    - delay_n61 BUFx2_ASAP7_75t_SL + PLACED ( 21654 6750 ) FS ;
    - delay_n62 BUFx2_ASAP7_75t_SL + PLACED ( 21654 7020 ) N ;
    - delay_n63 BUFx2_ASAP7_75t_SL + PLACED ( 21816 7290 ) FS ;
    - delay_n64 BUFx2_ASAP7_75t_SL + PLACED ( 21546 7290 ) FS ;
    - delay_n65 BUFx2_ASAP7_75t_SL + PLACED ( 21492 7560 ) N ;
    - delay_n66 BUFx2_ASAP7_75t_SL + PLACED ( 20952 7560 ) N ;
    - delay_n67 BUFx2_ASAP7_75t_SL + PLACED ( 21222 7290 ) FS ;
    - delay_n68 BUFx2_ASAP7_75t_SL + PLACED ( 21222 7560 ) N ;
    - delay_n69 BUFx2_ASAP7_75t_SL + PLACED ( 21006 7830 ) FS ;
    - delay_n7 BUFx2_ASAP7_75t_R + PLACED ( 17658 2430 ) FS ;
    - delay_n70 BUFx2_ASAP7_75t_SL + PLACED ( 21276 7830 ) FS ;
    - delay_n71 BUFx2_ASAP7_75t_SL + PLACED ( 21222 8100 ) N ;
    - delay_n72 BUFx2_ASAP7_75t_SL + PLACED ( 21492 8100 ) N ;
    - delay_n73 BUFx2_ASAP7_75t_SL + PLACED ( 21492 8370 ) FS ;
    - delay_n74 BUFx2_ASAP7_75t_SL + PLACED ( 21762 8100 ) N ;
    - delay_n75 BUFx2_ASAP7_75t_SL + PLACED ( 21762 8370 ) FS ;
    - delay_n76 BUFx2_ASAP7_75t_SL + PLACED ( 22032 8370 ) FS ;
    - delay_n77 BUFx2_ASAP7_75t_SL + PLACED ( 22086 8100 ) N ;
    - delay_n78 BUFx2_ASAP7_75t_SL + PLACED ( 22302 8370 ) FS ;
    - delay_n79 BUFx2_ASAP7_75t_SL + PLACED ( 22302 8640 ) N ;
    - delay_n8 BUFx2_ASAP7_75t_R + PLACED ( 17658 2700 ) N ;
    - delay_n80 BUFx2_ASAP7_75t_SL + PLACED ( 22464 8100 ) N ;
    - delay_n81 BUFx2_ASAP7_75t_SL + PLACED ( 22464 7830 ) FS ;
    - delay_n82 BUFx2_ASAP7_75t_SL + PLACED ( 22734 7830 ) FS ;
    - delay_n83 BUFx2_ASAP7_75t_SL + PLACED ( 22518 7560 ) N ;
    - delay_n84 BUFx2_ASAP7_75t_SL + PLACED ( 22788 7560 ) N ;
    - delay_n85 BUFx2_ASAP7_75t_SL + PLACED ( 23058 7560 ) N ;
    - delay_n86 BUFx2_ASAP7_75t_SL + PLACED ( 22896 7290 ) FS ;
    - delay_n87 BUFx2_ASAP7_75t_SL + PLACED ( 22896 7020 ) N ;
    - delay_n88 BUFx2_ASAP7_75t_SL + PLACED ( 23166 7020 ) N ;
    - delay_n89 BUFx2_ASAP7_75t_SL + PLACED ( 23166 7290 ) FS ;
    - delay_n9 BUFx2_ASAP7_75t_R + PLACED ( 17388 2430 ) FS ;
    - delay_n90 BUFx2_ASAP7_75t_SL + PLACED ( 23436 6750 ) FS ;
    - delay_n91 BUFx2_ASAP7_75t_SL + PLACED ( 23436 7020 ) N ;
    - delay_n92 BUFx2_ASAP7_75t_SL + PLACED ( 23706 6750 ) FS ;
    - delay_n93 BUFx2_ASAP7_75t_SL + PLACED ( 23706 7020 ) N ;
    - delay_n94 BUFx2_ASAP7_75t_SL + PLACED ( 23976 6750 ) FS ;
    - delay_n95 BUFx2_ASAP7_75t_SL + PLACED ( 23976 7020 ) N ;
    - delay_n96 BUFx2_ASAP7_75t_SL + PLACED ( 24246 6750 ) FS ;
    - delay_n97 BUFx2_ASAP7_75t_SL + PLACED ( 24246 7020 ) N ;
    - delay_n98 BUFx2_ASAP7_75t_SL + PLACED ( 24570 6750 ) FS ;
    - delay_n99 BUFx2_ASAP7_75t_SL + PLACED ( 24570 7020 ) N ;
    - g_lane\[0\].u_lane_rx.g_entry\[0\].entry_q\[0\]$_DFF_P_ DFFHQNx1_ASAP7_75t_R + PLACED ( 19008 4590 ) FS ;
    - g_lane\[0\].u_lane_rx.g_pointer_sync\[0\].u_sync.sync_q\[0\]$_DFF_P_ DFFHQNx1_ASAP7_75t_R + PLACED ( 19926 4320 ) N ;
    - g_lane\[0\].u_lane_rx.g_pointer_sync\[1\].u_sync.sync_q\[0\]$_DFF_P_ DFFHQNx1_ASAP7_75t_R + PLACED ( 19818 5670 ) FS ;
    - g_lane\[0\].u_lane_rx.g_pointer_sync\[2\].u_sync.sync_q\[0\]$_DFF_P_ DFFHQNx1_ASAP7_75t_R + PLACED ( 19818 5400 ) N ;
    - g_lane\[0\].u_lane_rx.g_pointer_sync\[3\].u_sync.sync_q\[0\]$_DFF_P_ DFFHQNx1_ASAP7_75t_R + PLACED ( 20736 4590 ) FS ;
    - g_lane\[0\].u_lane_rx.g_rx_reset_sync\[0\].u_reset_sync.sync_q\[0\]$_DFF_PN0_ DFFASRHQNx1_ASAP7_75t_R + PLACED ( 18954 2430 ) FS ;
    - g_lane\[0\].u_lane_rx.rx_data_q\[0\]$_DFF_P_ DFFHQNx1_ASAP7_75t_R + PLACED ( 19116 3510 ) FS ;
    - g_lane\[0\].u_lane_rx.word\[0\]$_DFF_P_ DFFHQNx1_ASAP7_75t_R + PLACED ( 19926 4050 ) FS ;
    - g_lane\[0\].u_lane_rx.write_gray\[0\]$_DFF_P_ DFFHQNx1_ASAP7_75t_R + PLACED ( 18846 4320 ) N ;
    - g_lane\[0\].u_lane_rx.write_gray\[1\]$_DFF_P_ DFFHQNx1_ASAP7_75t_R + PLACED ( 18954 5130 ) FS ;
    - g_lane\[0\].u_lane_rx.write_gray\[2\]$_DFF_P_ DFFHQNx1_ASAP7_75t_R + PLACED ( 18738 5400 ) N ;
    - g_lane\[0\].u_lane_rx.write_gray\[3\]$_DFF_P_ DFFHQNx1_ASAP7_75t_R + PLACED ( 19656 4860 ) N ;
    - g_lane\[1\].u_lane_rx.g_entry\[0\].entry_q\[0\]$_DFF_P_ DFFHQNx1_ASAP7_75t_R + PLACED ( 20520 6210 ) FS ;
    - g_lane\[1\].u_lane_rx.g_pointer_sync\[0\].u_sync.sync_q\[0\]$_DFF_P_ DFFHQNx1_ASAP7_75t_R + PLACED ( 22680 5670 ) FS ;
    - g_lane\[1\].u_lane_rx.g_pointer_sync\[1\].u_sync.sync_q\[0\]$_DFF_P_ DFFHQNx1_ASAP7_75t_R + PLACED ( 22680 6210 ) FS ;
    - g_lane\[1\].u_lane_rx.g_pointer_sync\[2\].u_sync.sync_q\[0\]$_DFF_P_ DFFHQNx1_ASAP7_75t_R + PLACED ( 21438 5130 ) FS ;
    - g_lane\[1\].u_lane_rx.g_pointer_sync\[3\].u_sync.sync_q\[0\]$_DFF_P_ DFFHQNx1_ASAP7_75t_R + PLACED ( 22626 5940 ) N ;
    - g_lane\[1\].u_lane_rx.g_rx_reset_sync\[0\].u_reset_sync.sync_q\[0\]$_DFF_PN0_ DFFASRHQNx1_ASAP7_75t_R + PLACED ( 20358 3510 ) FS ;
    - g_lane\[1\].u_lane_rx.rx_data_q\[0\]$_DFF_P_ DFFHQNx1_ASAP7_75t_R + PLACED ( 21384 4320 ) N ;
    - g_lane\[1\].u_lane_rx.word\[0\]$_DFF_P_ DFFHQNx1_ASAP7_75t_R + PLACED ( 28242 6210 ) FS ;
    - g_lane\[1\].u_lane_rx.write_gray\[0\]$_DFF_P_ DFFHQNx1_ASAP7_75t_R + PLACED ( 21762 5400 ) N ;
    - g_lane\[1\].u_lane_rx.write_gray\[1\]$_DFF_P_ DFFHQNx1_ASAP7_75t_R + PLACED ( 21600 6210 ) FS ;
    - g_lane\[1\].u_lane_rx.write_gray\[2\]$_DFF_P_ DFFHQNx1_ASAP7_75t_R + PLACED ( 20736 4860 ) N ;
    - g_lane\[1\].u_lane_rx.write_gray\[3\]$_DFF_P_ DFFHQNx1_ASAP7_75t_R + PLACED ( 21708 6480 ) N ;
    - g_lane\[2\].u_lane_rx.g_entry\[0\].entry_q\[0\]$_DFF_P_ DFFHQNx1_ASAP7_75t_R + PLACED ( 24732 2700 ) N ;
    - g_lane\[2\].u_lane_rx.g_pointer_sync\[0\].u_sync.sync_q\[0\]$_DFF_P_ DFFHQNx1_ASAP7_75t_R + PLACED ( 25758 4050 ) FS ;
    - g_lane\[2\].u_lane_rx.g_pointer_sync\[1\].u_sync.sync_q\[0\]$_DFF_P_ DFFHQNx1_ASAP7_75t_R + PLACED ( 26028 3240 ) N ;
    - g_lane\[2\].u_lane_rx.g_pointer_sync\[2\].u_sync.sync_q\[0\]$_DFF_P_ DFFHQNx1_ASAP7_75t_R + PLACED ( 26028 3780 ) N ;
    - g_lane\[2\].u_lane_rx.g_pointer_sync\[3\].u_sync.sync_q\[0\]$_DFF_P_ DFFHQNx1_ASAP7_75t_R + PLACED ( 28134 2700 ) N ;
    - g_lane\[2\].u_lane_rx.g_rx_reset_sync\[0\].u_reset_sync.sync_q\[0\]$_DFF_PN0_ DFFASRHQNx1_ASAP7_75t_R + PLACED ( 22896 2430 ) FS ;
    - g_lane\[2\].u_lane_rx.rx_data_q\[0\]$_DFF_P_ DFFHQNx1_ASAP7_75t_R + PLACED ( 23814 2160 ) N ;
    - g_lane\[2\].u_lane_rx.word\[0\]$_DFF_P_ DFFHQNx1_ASAP7_75t_R + PLACED ( 25812 2700 ) N ;
    - g_lane\[2\].u_lane_rx.write_gray\[0\]$_DFF_P_ DFFHQNx1_ASAP7_75t_R + PLACED ( 24840 3780 ) N ;
    - g_lane\[2\].u_lane_rx.write_gray\[1\]$_DFF_P_ DFFHQNx1_ASAP7_75t_R + PLACED ( 24948 3240 ) N ;
    - g_lane\[2\].u_lane_rx.write_gray\[2\]$_DFF_P_ DFFHQNx1_ASAP7_75t_R + PLACED ( 24948 3510 ) FS ;
    - g_lane\[2\].u_lane_rx.write_gray\[3\]$_DFF_P_ DFFHQNx1_ASAP7_75t_R + PLACED ( 24786 2430 ) FS ;
    - g_lane\[3\].u_lane_rx.g_entry\[0\].entry_q\[0\]$_DFF_P_ DFFHQNx1_ASAP7_75t_R + PLACED ( 22842 4590 ) FS ;
    - g_lane\[3\].u_lane_rx.g_pointer_sync\[0\].u_sync.sync_q\[0\]$_DFF_P_ DFFHQNx1_ASAP7_75t_R + PLACED ( 23760 3510 ) FS ;
    - g_lane\[3\].u_lane_rx.g_pointer_sync\[1\].u_sync.sync_q\[0\]$_DFF_P_ DFFHQNx1_ASAP7_75t_R + PLACED ( 23706 3240 ) N ;
    - g_lane\[3\].u_lane_rx.g_pointer_sync\[2\].u_sync.sync_q\[0\]$_DFF_P_ DFFHQNx1_ASAP7_75t_R + PLACED ( 23922 4320 ) N ;
    - g_lane\[3\].u_lane_rx.g_pointer_sync\[3\].u_sync.sync_q\[0\]$_DFF_P_ DFFHQNx1_ASAP7_75t_R + PLACED ( 23598 5130 ) FS ;
    - g_lane\[3\].u_lane_rx.g_rx_reset_sync\[0\].u_reset_sync.sync_q\[0\]$_DFF_PN0_ DFFASRHQNx1_ASAP7_75t_R + PLACED ( 21654 3780 ) N ;
    - g_lane\[3\].u_lane_rx.rx_data_q\[0\]$_DFF_P_ DFFHQNx1_ASAP7_75t_R + PLACED ( 21384 4050 ) FS ;
    - g_lane\[3\].u_lane_rx.word\[0\]$_DFF_P_ DFFHQNx1_ASAP7_75t_R + PLACED ( 23922 4590 ) FS ;
    - g_lane\[3\].u_lane_rx.write_gray\[0\]$_DFF_P_ DFFHQNx1_ASAP7_75t_R + PLACED ( 23058 3780 ) N ;
    - g_lane\[3\].u_lane_rx.write_gray\[1\]$_DFF_P_ DFFHQNx1_ASAP7_75t_R + PLACED ( 22842 4050 ) FS ;
    - g_lane\[3\].u_lane_rx.write_gray\[2\]$_DFF_P_ DFFHQNx1_ASAP7_75t_R + PLACED ( 22842 4320 ) N ;
    - g_lane\[3\].u_lane_rx.write_gray\[3\]$_DFF_P_ DFFHQNx1_ASAP7_75t_R + PLACED ( 22626 4860 ) N ;
    - reset_and0 AND2x2_ASAP7_75t_R + PLACED ( 20574 2430 ) FS ;
    - reset_and1 AND2x2_ASAP7_75t_R + PLACED ( 20790 3240 ) N ;
    - reset_and2 AND2x2_ASAP7_75t_R + PLACED ( 22950 2160 ) N ;
    - reset_and3 AND2x2_ASAP7_75t_R + PLACED ( 22194 3240 ) N ;
    - u_core.spare\[0\]$_DFF_P_ DFFHQNx1_ASAP7_75t_R + PLACED ( 28080 4590 ) FS ;
    - u_core.spare\[10\]$_DFF_P_ DFFHQNx1_ASAP7_75t_R + PLACED ( 25920 5400 ) N ;
    - u_core.spare\[11\]$_DFF_P_ DFFHQNx1_ASAP7_75t_R + PLACED ( 25002 5940 ) N ;
    - u_core.spare\[12\]$_DFF_P_ DFFHQNx1_ASAP7_75t_R + PLACED ( 25164 4590 ) FS ;
    - u_core.spare\[13\]$_DFF_P_ DFFHQNx1_ASAP7_75t_R + PLACED ( 27216 3780 ) N ;
    - u_core.spare\[14\]$_DFF_P_ DFFHQNx1_ASAP7_75t_R + PLACED ( 27162 5130 ) FS ;
    - u_core.spare\[15\]$_DFF_P_ DFFHQNx1_ASAP7_75t_R + PLACED ( 23976 5670 ) FS ;
    - u_core.spare\[16\]$_DFF_P_ DFFHQNx1_ASAP7_75t_R + PLACED ( 25326 4860 ) N ;
    - u_core.spare\[17\]$_DFF_P_ DFFHQNx1_ASAP7_75t_R + PLACED ( 28242 3510 ) FS ;
    - u_core.spare\[18\]$_DFF_P_ DFFHQNx1_ASAP7_75t_R + PLACED ( 26946 5670 ) FS ;
    - u_core.spare\[19\]$_DFF_P_ DFFHQNx1_ASAP7_75t_R + PLACED ( 27864 4320 ) N ;
    - u_core.spare\[1\]$_DFF_P_ DFFHQNx1_ASAP7_75t_R + PLACED ( 27162 3510 ) FS ;
    - u_core.spare\[2\]$_DFF_P_ DFFHQNx1_ASAP7_75t_R + PLACED ( 24678 5400 ) N ;
    - u_core.spare\[3\]$_DFF_P_ DFFHQNx1_ASAP7_75t_R + PLACED ( 28026 5670 ) FS ;
    - u_core.spare\[4\]$_DFF_P_ DFFHQNx1_ASAP7_75t_R + PLACED ( 26460 4590 ) FS ;
    - u_core.spare\[5\]$_DFF_P_ DFFHQNx1_ASAP7_75t_R + PLACED ( 23922 5940 ) N ;
    - u_core.spare\[6\]$_DFF_P_ DFFHQNx1_ASAP7_75t_R + PLACED ( 25812 5670 ) FS ;
    - u_core.spare\[7\]$_DFF_P_ DFFHQNx1_ASAP7_75t_R + PLACED ( 26406 4860 ) N ;
    - u_core.spare\[8\]$_DFF_P_ DFFHQNx1_ASAP7_75t_R + PLACED ( 26892 5940 ) N ;
    - u_core.spare\[9\]$_DFF_P_ DFFHQNx1_ASAP7_75t_R + PLACED ( 28242 5130 ) FS ;
    - u_core_reset.u_reset_sync.sync_q\[0\]$_DFF_PN0_ DFFASRHQNx1_ASAP7_75t_R + PLACED ( 22356 2700 ) N ;
    - u_mgmt_port.answer$_DFF_P_ DFFHQNx1_ASAP7_75t_R + PLACED ( 20088 2700 ) N ;
    - u_mgmt_port.request$_DFF_P_ DFFHQNx1_ASAP7_75t_R + PLACED ( 21276 2700 ) N ;
    - u_mgmt_port.u_answer_sync.sync_q\[0\]$_DFF_P_ DFFHQNx1_ASAP7_75t_R + PLACED ( 20952 2970 ) FS ;
    - u_mgmt_port.u_request_sync.sync_q\[0\]$_DFF_P_ DFFHQNx1_ASAP7_75t_R + PLACED ( 19386 2970 ) FS ;
    - u_mgmt_reset.u_reset_sync.sync_q\[0\]$_DFF_PN0_ DFFASRHQNx1_ASAP7_75t_R + PLACED ( 20898 2430 ) FS ;
    - valid_out INVx1_ASAP7_75t_R + PLACED ( 20412 2430 ) FS ;
    - weak_clock_driver INVxp33_ASAP7_75t_R + PLACED ( 19602 2160 ) N ;
    - weak_clock_driver2 INVxp33_ASAP7_75t_R + PLACED ( 19710 2700 ) N ;
END COMPONENTS
PINS 20 ;
    - core_clk + NET core_clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 22476 42 ) N ;
    - core_rst_n + NET core_rst_n + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 21612 42 ) N ;
    - line_valid + NET line_valid + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 21516 42 ) N ;
    - mgmt_ack + NET mgmt_ack + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 22092 42 ) N ;
    - mgmt_clk + NET mgmt_clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 21708 42 ) N ;
    - mgmt_req + NET mgmt_req + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 21804 42 ) N ;
    - mgmt_rst_n + NET mgmt_rst_n + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 21420 42 ) N ;
    - rx_clk0 + NET rx_clk0 + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 21132 42 ) N ;
    - rx_clk1 + NET rx_clk1 + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 21036 42 ) N ;
    - rx_clk2 + NET rx_clk2 + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 22188 42 ) N ;
    - rx_clk3 + NET rx_clk3 + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 20940 42 ) N ;
    - rx_data0 + NET rx_data0 + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 20844 42 ) N ;
    - rx_data1 + NET rx_data1 + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 21900 42 ) N ;
    - rx_data2 + NET rx_data2 + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 21996 42 ) N ;
    - rx_data3 + NET rx_data3 + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 21228 42 ) N ;
    - rx_rst_n0 + NET rx_rst_n0 + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 21324 42 ) N ;
    - rx_rst_n1 + NET rx_rst_n1 + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 20748 42 ) N ;
    - rx_rst_n2 + NET rx_rst_n2 + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 22380 42 ) N ;
    - rx_rst_n3 + NET rx_rst_n3 + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 22284 42 ) N ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 780 42 ) N ;
END PINS
NETS 218 ;
    - core_clk ( PIN core_clk ) ( weak_clock_driver A ) ( u_core_reset.u_reset_sync.sync_q\[0\]$_DFF_PN0_ CLK ) ( delay_n1 A ) + USE SIGNAL ;
    - core_rst_n ( PIN core_rst_n ) ( u_core_reset.u_reset_sync.sync_q\[0\]$_DFF_PN0_ RESETN ) ( reset_and3 B ) ( reset_and2 B ) ( reset_and1 B ) ( reset_and0 B ) + USE SIGNAL ;
    - line_valid ( PIN line_valid ) ( valid_out Y ) + USE SIGNAL ;
    - mgmt_ack ( PIN mgmt_ack ) ( ack_out Y ) + USE SIGNAL ;
    - mgmt_clk ( PIN mgmt_clk ) ( u_mgmt_reset.u_reset_sync.sync_q\[0\]$_DFF_PN0_ CLK ) ( u_mgmt_port.u_answer_sync.sync_q\[0\]$_DFF_P_ CLK ) ( u_mgmt_port.request$_DFF_P_ CLK ) + USE SIGNAL ;
    - mgmt_req ( PIN mgmt_req ) ( u_mgmt_port.request$_DFF_P_ D ) + USE SIGNAL ;
    - mgmt_rst_n ( PIN mgmt_rst_n ) ( u_mgmt_reset.u_reset_sync.sync_q\[0\]$_DFF_PN0_ RESETN ) + USE SIGNAL ;
    - n1 ( delay_n2 A ) ( delay_n1 Y ) + USE SIGNAL ;
    - n10 ( delay_n11 A ) ( delay_n10 Y ) + USE SIGNAL ;
    - n100 ( delay_n101 A ) ( delay_n100 Y ) + USE SIGNAL ;
    - n101 ( delay_n102 A ) ( delay_n101 Y ) + USE SIGNAL ;
    - n102 ( delay_n103 A ) ( delay_n102 Y ) + USE SIGNAL ;
    - n103 ( delay_n104 A ) ( delay_n103 Y ) + USE SIGNAL ;
    - n104 ( delay_n105 A ) ( delay_n104 Y ) + USE SIGNAL ;
    - n105 ( delay_n106 A ) ( delay_n105 Y ) + USE SIGNAL ;
    - n106 ( delay_n107 A ) ( delay_n106 Y ) + USE SIGNAL ;
    - n107 ( delay_n108 A ) ( delay_n107 Y ) + USE SIGNAL ;
    - n108 ( delay_n109 A ) ( delay_n108 Y ) + USE SIGNAL ;
    - n109 ( delay_n110 A ) ( delay_n109 Y ) + USE SIGNAL ;
    - n11 ( delay_n12 A ) ( delay_n11 Y ) + USE SIGNAL ;
    - n110 ( delay_n111 A ) ( delay_n110 Y ) + USE SIGNAL ;
    - n111 ( delay_n112 A ) ( delay_n111 Y ) + USE SIGNAL ;
    - n112 ( delay_n113 A ) ( delay_n112 Y ) + USE SIGNAL ;
    - n113 ( delay_n114 A ) ( delay_n113 Y ) + USE SIGNAL ;
    - n114 ( delay_n115 A ) ( delay_n114 Y ) + USE SIGNAL ;
    - n115 ( delay_n116 A ) ( delay_n115 Y ) + USE SIGNAL ;
    - n116 ( delay_n117 A ) ( delay_n116 Y ) + USE SIGNAL ;
    - n117 ( delay_n118 A ) ( delay_n117 Y ) + USE SIGNAL ;
    - n118 ( delay_n119 A ) ( delay_n118 Y ) + USE SIGNAL ;
    - n119 ( delay_n120 A ) ( delay_n119 Y ) + USE SIGNAL ;
    - n12 ( delay_n13 A ) ( delay_n12 Y ) + USE SIGNAL ;
    - n120 ( delay_n121 A ) ( delay_n120 Y ) + USE SIGNAL ;
    - n121 ( delay_n122 A ) ( delay_n121 Y ) + USE SIGNAL ;
    - n122 ( delay_n123 A ) ( delay_n122 Y ) + USE SIGNAL ;
    - n123 ( delay_n124 A ) ( delay_n123 Y ) + USE SIGNAL ;
    - n124 ( delay_n125 A ) ( delay_n124 Y ) + USE SIGNAL ;
    - n125 ( g_lane\[1\].u_lane_rx.word\[0\]$_DFF_P_ D ) ( delay_n125 Y ) + USE SIGNAL ;
    - n126 ( g_lane\[1\].u_lane_rx.word\[0\]$_DFF_P_ QN ) + USE SIGNAL ;
    - n127 ( reset_and1 Y ) ( g_lane\[1\].u_lane_rx.g_rx_reset_sync\[0\].u_reset_sync.sync_q\[0\]$_DFF_PN0_ RESETN ) + USE SIGNAL ;
    - n128 ( g_lane\[1\].u_lane_rx.g_rx_reset_sync\[0\].u_reset_sync.sync_q\[0\]$_DFF_PN0_ QN ) + USE SIGNAL ;
    - n129 ( g_lane\[2\].u_lane_rx.write_gray\[3\]$_DFF_P_ D ) ( g_lane\[2\].u_lane_rx.write_gray\[2\]$_DFF_P_ D ) ( g_lane\[2\].u_lane_rx.write_gray\[1\]$_DFF_P_ D ) ( g_lane\[2\].u_lane_rx.write_gray\[0\]$_DFF_P_ D ) ( g_lane\[2\].u_lane_rx.rx_data_q\[0\]$_DFF_P_ QN ) ( g_lane\[2\].u_lane_rx.g_entry\[0\].entry_q\[0\]$_DFF_P_ D ) + USE SIGNAL ;
    - n13 ( delay_n14 A ) ( delay_n13 Y ) + USE SIGNAL ;
    - n130 ( g_lane\[2\].u_lane_rx.write_gray\[0\]$_DFF_P_ QN ) ( g_lane\[2\].u_lane_rx.g_pointer_sync\[0\].u_sync.sync_q\[0\]$_DFF_P_ D ) + USE SIGNAL ;
    - n131 ( g_lane\[2\].u_lane_rx.g_pointer_sync\[0\].u_sync.sync_q\[0\]$_DFF_P_ QN ) + USE SIGNAL ;
    - n132 ( g_lane\[2\].u_lane_rx.write_gray\[1\]$_DFF_P_ QN ) ( g_lane\[2\].u_lane_rx.g_pointer_sync\[1\].u_sync.sync_q\[0\]$_DFF_P_ D ) + USE SIGNAL ;
    - n133 ( g_lane\[2\].u_lane_rx.g_pointer_sync\[1\].u_sync.sync_q\[0\]$_DFF_P_ QN ) + USE SIGNAL ;
    - n134 ( g_lane\[2\].u_lane_rx.write_gray\[2\]$_DFF_P_ QN ) ( g_lane\[2\].u_lane_rx.g_pointer_sync\[2\].u_sync.sync_q\[0\]$_DFF_P_ D ) + USE SIGNAL ;
    - n135 ( g_lane\[2\].u_lane_rx.g_pointer_sync\[2\].u_sync.sync_q\[0\]$_DFF_P_ QN ) + USE SIGNAL ;
    - n136 ( g_lane\[2\].u_lane_rx.write_gray\[3\]$_DFF_P_ QN ) ( delay_n137 A ) + USE SIGNAL ;
    - n137 ( delay_n138 A ) ( delay_n137 Y ) + USE SIGNAL ;
    - n138 ( delay_n139 A ) ( delay_n138 Y ) + USE SIGNAL ;
    - n139 ( delay_n140 A ) ( delay_n139 Y ) + USE SIGNAL ;
    - n14 ( delay_n15 A ) ( delay_n14 Y ) + USE SIGNAL ;
    - n140 ( delay_n141 A ) ( delay_n140 Y ) + USE SIGNAL ;
    - n141 ( delay_n142 A ) ( delay_n141 Y ) + USE SIGNAL ;
    - n142 ( delay_n143 A ) ( delay_n142 Y ) + USE SIGNAL ;
    - n143 ( delay_n144 A ) ( delay_n143 Y ) + USE SIGNAL ;
    - n144 ( delay_n145 A ) ( delay_n144 Y ) + USE SIGNAL ;
    - n145 ( delay_n146 A ) ( delay_n145 Y ) + USE SIGNAL ;
    - n146 ( delay_n147 A ) ( delay_n146 Y ) + USE SIGNAL ;
    - n147 ( delay_n148 A ) ( delay_n147 Y ) + USE SIGNAL ;
    - n148 ( delay_n149 A ) ( delay_n148 Y ) + USE SIGNAL ;
    - n149 ( delay_n150 A ) ( delay_n149 Y ) + USE SIGNAL ;
    - n15 ( delay_n16 A ) ( delay_n15 Y ) + USE SIGNAL ;
    - n150 ( delay_n151 A ) ( delay_n150 Y ) + USE SIGNAL ;
    - n151 ( delay_n152 A ) ( delay_n151 Y ) + USE SIGNAL ;
    - n152 ( g_lane\[2\].u_lane_rx.g_pointer_sync\[3\].u_sync.sync_q\[0\]$_DFF_P_ D ) ( delay_n152 Y ) + USE SIGNAL ;
    - n153 ( g_lane\[2\].u_lane_rx.g_pointer_sync\[3\].u_sync.sync_q\[0\]$_DFF_P_ QN ) + USE SIGNAL ;
    - n154 ( g_lane\[2\].u_lane_rx.word\[0\]$_DFF_P_ D ) ( g_lane\[2\].u_lane_rx.g_entry\[0\].entry_q\[0\]$_DFF_P_ QN ) + USE SIGNAL ;
    - n155 ( g_lane\[2\].u_lane_rx.word\[0\]$_DFF_P_ QN ) + USE SIGNAL ;
    - n156 ( reset_and2 Y ) ( g_lane\[2\].u_lane_rx.g_rx_reset_sync\[0\].u_reset_sync.sync_q\[0\]$_DFF_PN0_ RESETN ) + USE SIGNAL ;
    - n157 ( g_lane\[2\].u_lane_rx.g_rx_reset_sync\[0\].u_reset_sync.sync_q\[0\]$_DFF_PN0_ QN ) + USE SIGNAL ;
    - n158 ( g_lane\[3\].u_lane_rx.write_gray\[3\]$_DFF_P_ D ) ( g_lane\[3\].u_lane_rx.write_gray\[2\]$_DFF_P_ D ) ( g_lane\[3\].u_lane_rx.write_gray\[1\]$_DFF_P_ D ) ( g_lane\[3\].u_lane_rx.write_gray\[0\]$_DFF_P_ D ) ( g_lane\[3\].u_lane_rx.rx_data_q\[0\]$_DFF_P_ QN ) ( g_lane\[3\].u_lane_rx.g_entry\[0\].entry_q\[0\]$_DFF_P_ D ) + USE SIGNAL ;
    - n159 ( g_lane\[3\].u_lane_rx.write_gray\[0\]$_DFF_P_ QN ) ( g_lane\[3\].u_lane_rx.g_pointer_sync\[0\].u_sync.sync_q\[0\]$_DFF_P_ D ) + USE SIGNAL ;
    - n16 ( delay_n17 A ) ( delay_n16 Y ) + USE SIGNAL ;
    - n160 ( g_lane\[3\].u_lane_rx.g_pointer_sync\[0\].u_sync.sync_q\[0\]$_DFF_P_ QN ) + USE SIGNAL ;
    - n161 ( g_lane\[3\].u_lane_rx.write_gray\[1\]$_DFF_P_ QN ) ( g_lane\[3\].u_lane_rx.g_pointer_sync\[1\].u_sync.sync_q\[0\]$_DFF_P_ D ) + USE SIGNAL ;
    - n162 ( g_lane\[3\].u_lane_rx.g_pointer_sync\[1\].u_sync.sync_q\[0\]$_DFF_P_ QN ) + USE SIGNAL ;
    - n163 ( g_lane\[3\].u_lane_rx.write_gray\[2\]$_DFF_P_ QN ) ( g_lane\[3\].u_lane_rx.g_pointer_sync\[2\].u_sync.sync_q\[0\]$_DFF_P_ D ) + USE SIGNAL ;
    - n164 ( g_lane\[3\].u_lane_rx.g_pointer_sync\[2\].u_sync.sync_q\[0\]$_DFF_P_ QN ) + USE SIGNAL ;
    - n165 ( g_lane\[3\].u_lane_rx.write_gray\[3\]$_DFF_P_ QN ) ( g_lane\[3\].u_lane_rx.g_pointer_sync\[3\].u_sync.sync_q\[0\]$_DFF_P_ D ) + USE SIGNAL ;
    - n166 ( g_lane\[3\].u_lane_rx.g_pointer_sync\[3\].u_sync.sync_q\[0\]$_DFF_P_ QN ) + USE SIGNAL ;
    - n167 ( g_lane\[3\].u_lane_rx.word\[0\]$_DFF_P_ D ) ( g_lane\[3\].u_lane_rx.g_entry\[0\].entry_q\[0\]$_DFF_P_ QN ) + USE SIGNAL ;
    - n168 ( g_lane\[3\].u_lane_rx.word\[0\]$_DFF_P_ QN ) + USE SIGNAL ;
    - n169 ( reset_and3 Y ) ( g_lane\[3\].u_lane_rx.g_rx_reset_sync\[0\].u_reset_sync.sync_q\[0\]$_DFF_PN0_ RESETN ) + USE SIGNAL ;
    - n17 ( delay_n18 A ) ( delay_n17 Y ) + USE SIGNAL ;
    - n170 ( g_lane\[3\].u_lane_rx.g_rx_reset_sync\[0\].u_reset_sync.sync_q\[0\]$_DFF_PN0_ QN ) + USE SIGNAL ;
    - n171 ( u_mgmt_port.u_request_sync.sync_q\[0\]$_DFF_P_ D ) ( u_mgmt_port.request$_DFF_P_ QN ) + USE SIGNAL ;
    - n172 ( valid_out A ) ( u_mgmt_port.u_request_sync.sync_q\[0\]$_DFF_P_ QN ) ( u_mgmt_port.answer$_DFF_P_ D ) + USE SIGNAL ;
    - n173 ( u_mgmt_port.u_answer_sync.sync_q\[0\]$_DFF_P_ D ) ( u_mgmt_port.answer$_DFF_P_ QN ) + USE SIGNAL ;
    - n174 ( u_mgmt_port.u_answer_sync.sync_q\[0\]$_DFF_P_ QN ) ( ack_out A ) + USE SIGNAL ;
    - n175 ( u_core.spare\[0\]$_DFF_P_ QN ) + USE SIGNAL ;
    - n176 ( u_core.spare\[1\]$_DFF_P_ QN ) + USE SIGNAL ;
    - n177 ( u_core.spare\[2\]$_DFF_P_ QN ) + USE SIGNAL ;
    - n178 ( u_core.spare\[3\]$_DFF_P_ QN ) + USE SIGNAL ;
    - n179 ( u_core.spare\[4\]$_DFF_P_ QN ) + USE SIGNAL ;
    - n18 ( delay_n19 A ) ( delay_n18 Y ) + USE SIGNAL ;
    - n180 ( u_core.spare\[5\]$_DFF_P_ QN ) + USE SIGNAL ;
    - n181 ( u_core.spare\[6\]$_DFF_P_ QN ) + USE SIGNAL ;
    - n182 ( u_core.spare\[7\]$_DFF_P_ QN ) + USE SIGNAL ;
    - n183 ( u_core.spare\[8\]$_DFF_P_ QN ) + USE SIGNAL ;
    - n184 ( u_core.spare\[9\]$_DFF_P_ QN ) + USE SIGNAL ;
    - n185 ( u_core.spare\[10\]$_DFF_P_ QN ) + USE SIGNAL ;
    - n186 ( u_core.spare\[11\]$_DFF_P_ QN ) + USE SIGNAL ;
    - n187 ( u_core.spare\[12\]$_DFF_P_ QN ) + USE SIGNAL ;
    - n188 ( u_core.spare\[13\]$_DFF_P_ QN ) + USE SIGNAL ;
    - n189 ( u_core.spare\[14\]$_DFF_P_ QN ) + USE SIGNAL ;
    - n19 ( delay_n20 A ) ( delay_n19 Y ) + USE SIGNAL ;
    - n190 ( u_core.spare\[15\]$_DFF_P_ QN ) + USE SIGNAL ;
    - n191 ( u_core.spare\[16\]$_DFF_P_ QN ) + USE SIGNAL ;
    - n192 ( u_core.spare\[17\]$_DFF_P_ QN ) + USE SIGNAL ;
    - n193 ( u_core.spare\[18\]$_DFF_P_ QN ) + USE SIGNAL ;
    - n194 ( u_core.spare\[19\]$_DFF_P_ QN ) + USE SIGNAL ;
    - n195 ( u_core_reset.u_reset_sync.sync_q\[0\]$_DFF_PN0_ QN ) + USE SIGNAL ;
    - n196 ( u_mgmt_reset.u_reset_sync.sync_q\[0\]$_DFF_PN0_ QN ) + USE SIGNAL ;
    - n2 ( delay_n3 A ) ( delay_n2 Y ) + USE SIGNAL ;
    - n20 ( delay_n21 A ) ( delay_n20 Y ) + USE SIGNAL ;
    - n21 ( delay_n22 A ) ( delay_n21 Y ) + USE SIGNAL ;
    - n22 ( delay_n23 A ) ( delay_n22 Y ) + USE SIGNAL ;
    - n23 ( delay_n24 A ) ( delay_n23 Y ) + USE SIGNAL ;
    - n24 ( delay_n25 A ) ( delay_n24 Y ) + USE SIGNAL ;
    - n25 ( delay_n26 A ) ( delay_n25 Y ) + USE SIGNAL ;
    - n26 ( delay_n27 A ) ( delay_n26 Y ) + USE SIGNAL ;
    - n27 ( delay_n28 A ) ( delay_n27 Y ) + USE SIGNAL ;
    - n28 ( delay_n29 A ) ( delay_n28 Y ) + USE SIGNAL ;
    - n29 ( delay_n30 A ) ( delay_n29 Y ) + USE SIGNAL ;
    - n3 ( delay_n4 A ) ( delay_n3 Y ) + USE SIGNAL ;
    - n30 ( u_mgmt_port.u_request_sync.sync_q\[0\]$_DFF_P_ CLK ) ( delay_n30 Y ) + USE SIGNAL ;
    - n31 ( weak_clock_driver2 A ) ( weak_clock_driver Y ) + USE SIGNAL ;
    - n32 ( weak_clock_driver2 Y ) ( u_mgmt_port.answer$_DFF_P_ CLK ) ( u_core.spare\[9\]$_DFF_P_ CLK ) ( u_core.spare\[8\]$_DFF_P_ CLK ) ( u_core.spare\[7\]$_DFF_P_ CLK ) ( u_core.spare\[6\]$_DFF_P_ CLK ) ( u_core.spare\[5\]$_DFF_P_ CLK )
      ( u_core.spare\[4\]$_DFF_P_ CLK ) ( u_core.spare\[3\]$_DFF_P_ CLK ) ( u_core.spare\[2\]$_DFF_P_ CLK ) ( u_core.spare\[1\]$_DFF_P_ CLK ) ( u_core.spare\[19\]$_DFF_P_ CLK ) ( u_core.spare\[18\]$_DFF_P_ CLK ) ( u_core.spare\[17\]$_DFF_P_ CLK ) ( u_core.spare\[16\]$_DFF_P_ CLK )
      ( u_core.spare\[15\]$_DFF_P_ CLK ) ( u_core.spare\[14\]$_DFF_P_ CLK ) ( u_core.spare\[13\]$_DFF_P_ CLK ) ( u_core.spare\[12\]$_DFF_P_ CLK ) ( u_core.spare\[11\]$_DFF_P_ CLK ) ( u_core.spare\[10\]$_DFF_P_ CLK ) ( u_core.spare\[0\]$_DFF_P_ CLK ) ( g_lane\[3\].u_lane_rx.word\[0\]$_DFF_P_ CLK )
      ( g_lane\[3\].u_lane_rx.g_pointer_sync\[3\].u_sync.sync_q\[0\]$_DFF_P_ CLK ) ( g_lane\[3\].u_lane_rx.g_pointer_sync\[2\].u_sync.sync_q\[0\]$_DFF_P_ CLK ) ( g_lane\[3\].u_lane_rx.g_pointer_sync\[1\].u_sync.sync_q\[0\]$_DFF_P_ CLK ) ( g_lane\[3\].u_lane_rx.g_pointer_sync\[0\].u_sync.sync_q\[0\]$_DFF_P_ CLK ) ( g_lane\[2\].u_lane_rx.word\[0\]$_DFF_P_ CLK ) ( g_lane\[2\].u_lane_rx.g_pointer_sync\[3\].u_sync.sync_q\[0\]$_DFF_P_ CLK ) ( g_lane\[2\].u_lane_rx.g_pointer_sync\[2\].u_sync.sync_q\[0\]$_DFF_P_ CLK ) ( g_lane\[2\].u_lane_rx.g_pointer_sync\[1\].u_sync.sync_q\[0\]$_DFF_P_ CLK )
      ( g_lane\[2\].u_lane_rx.g_pointer_sync\[0\].u_sync.sync_q\[0\]$_DFF_P_ CLK ) ( g_lane\[1\].u_lane_rx.word\[0\]$_DFF_P_ CLK ) ( g_lane\[1\].u_lane_rx.g_pointer_sync\[3\].u_sync.sync_q\[0\]$_DFF_P_ CLK ) ( g_lane\[1\].u_lane_rx.g_pointer_sync\[2\].u_sync.sync_q\[0\]$_DFF_P_ CLK ) ( g_lane\[1\].u_lane_rx.g_pointer_sync\[1\].u_sync.sync_q\[0\]$_DFF_P_ CLK ) ( g_lane\[1\].u_lane_rx.g_pointer_sync\[0\].u_sync.sync_q\[0\]$_DFF_P_ CLK ) ( g_lane\[0\].u_lane_rx.word\[0\]$_DFF_P_ CLK ) ( g_lane\[0\].u_lane_rx.g_pointer_sync\[3\].u_sync.sync_q\[0\]$_DFF_P_ CLK )
      ( g_lane\[0\].u_lane_rx.g_pointer_sync\[2\].u_sync.sync_q\[0\]$_DFF_P_ CLK ) ( g_lane\[0\].u_lane_rx.g_pointer_sync\[1\].u_sync.sync_q\[0\]$_DFF_P_ CLK ) ( g_lane\[0\].u_lane_rx.g_pointer_sync\[0\].u_sync.sync_q\[0\]$_DFF_P_ CLK ) + USE SIGNAL ;
    - n33 ( g_lane\[0\].u_lane_rx.write_gray\[3\]$_DFF_P_ D ) ( g_lane\[0\].u_lane_rx.write_gray\[2\]$_DFF_P_ D ) ( g_lane\[0\].u_lane_rx.write_gray\[1\]$_DFF_P_ D ) ( g_lane\[0\].u_lane_rx.write_gray\[0\]$_DFF_P_ D ) ( g_lane\[0\].u_lane_rx.rx_data_q\[0\]$_DFF_P_ QN ) ( g_lane\[0\].u_lane_rx.g_entry\[0\].entry_q\[0\]$_DFF_P_ D ) + USE SIGNAL ;
    - n34 ( g_lane\[0\].u_lane_rx.write_gray\[0\]$_DFF_P_ QN ) ( g_lane\[0\].u_lane_rx.g_pointer_sync\[0\].u_sync.sync_q\[0\]$_DFF_P_ D ) + USE SIGNAL ;
    - n35 ( g_lane\[0\].u_lane_rx.g_pointer_sync\[0\].u_sync.sync_q\[0\]$_DFF_P_ QN ) + USE SIGNAL ;
    - n36 ( g_lane\[0\].u_lane_rx.write_gray\[1\]$_DFF_P_ QN ) ( g_lane\[0\].u_lane_rx.g_pointer_sync\[1\].u_sync.sync_q\[0\]$_DFF_P_ D ) + USE SIGNAL ;
    - n37 ( g_lane\[0\].u_lane_rx.g_pointer_sync\[1\].u_sync.sync_q\[0\]$_DFF_P_ QN ) + USE SIGNAL ;
    - n38 ( g_lane\[0\].u_lane_rx.write_gray\[2\]$_DFF_P_ QN ) ( g_lane\[0\].u_lane_rx.g_pointer_sync\[2\].u_sync.sync_q\[0\]$_DFF_P_ D ) + USE SIGNAL ;
    - n39 ( g_lane\[0\].u_lane_rx.g_pointer_sync\[2\].u_sync.sync_q\[0\]$_DFF_P_ QN ) + USE SIGNAL ;
    - n4 ( delay_n5 A ) ( delay_n4 Y ) + USE SIGNAL ;
    - n40 ( g_lane\[0\].u_lane_rx.write_gray\[3\]$_DFF_P_ QN ) ( g_lane\[0\].u_lane_rx.g_pointer_sync\[3\].u_sync.sync_q\[0\]$_DFF_P_ D ) + USE SIGNAL ;
    - n41 ( g_lane\[0\].u_lane_rx.g_pointer_sync\[3\].u_sync.sync_q\[0\]$_DFF_P_ QN ) + USE SIGNAL ;
    - n42 ( g_lane\[0\].u_lane_rx.word\[0\]$_DFF_P_ D ) ( g_lane\[0\].u_lane_rx.g_entry\[0\].entry_q\[0\]$_DFF_P_ QN ) + USE SIGNAL ;
    - n43 ( g_lane\[0\].u_lane_rx.word\[0\]$_DFF_P_ QN ) + USE SIGNAL ;
    - n44 ( reset_and0 Y ) ( g_lane\[0\].u_lane_rx.g_rx_reset_sync\[0\].u_reset_sync.sync_q\[0\]$_DFF_PN0_ RESETN ) + USE SIGNAL ;
    - n45 ( g_lane\[0\].u_lane_rx.g_rx_reset_sync\[0\].u_reset_sync.sync_q\[0\]$_DFF_PN0_ QN ) + USE SIGNAL ;
    - n46 ( g_lane\[1\].u_lane_rx.write_gray\[3\]$_DFF_P_ D ) ( g_lane\[1\].u_lane_rx.write_gray\[2\]$_DFF_P_ D ) ( g_lane\[1\].u_lane_rx.write_gray\[1\]$_DFF_P_ D ) ( g_lane\[1\].u_lane_rx.write_gray\[0\]$_DFF_P_ D ) ( g_lane\[1\].u_lane_rx.rx_data_q\[0\]$_DFF_P_ QN ) ( g_lane\[1\].u_lane_rx.g_entry\[0\].entry_q\[0\]$_DFF_P_ D ) + USE SIGNAL ;
    - n47 ( g_lane\[1\].u_lane_rx.write_gray\[0\]$_DFF_P_ QN ) ( g_lane\[1\].u_lane_rx.g_pointer_sync\[0\].u_sync.sync_q\[0\]$_DFF_P_ D ) + USE SIGNAL ;
    - n48 ( g_lane\[1\].u_lane_rx.g_pointer_sync\[0\].u_sync.sync_q\[0\]$_DFF_P_ QN ) + USE SIGNAL ;
    - n49 ( g_lane\[1\].u_lane_rx.write_gray\[1\]$_DFF_P_ QN ) ( g_lane\[1\].u_lane_rx.g_pointer_sync\[1\].u_sync.sync_q\[0\]$_DFF_P_ D ) + USE SIGNAL ;
    - n5 ( delay_n6 A ) ( delay_n5 Y ) + USE SIGNAL ;
    - n50 ( g_lane\[1\].u_lane_rx.g_pointer_sync\[1\].u_sync.sync_q\[0\]$_DFF_P_ QN ) + USE SIGNAL ;
    - n51 ( g_lane\[1\].u_lane_rx.write_gray\[2\]$_DFF_P_ QN ) ( g_lane\[1\].u_lane_rx.g_pointer_sync\[2\].u_sync.sync_q\[0\]$_DFF_P_ D ) + USE SIGNAL ;
    - n52 ( g_lane\[1\].u_lane_rx.g_pointer_sync\[2\].u_sync.sync_q\[0\]$_DFF_P_ QN ) + USE SIGNAL ;
    - n53 ( g_lane\[1\].u_lane_rx.write_gray\[3\]$_DFF_P_ QN ) ( g_lane\[1\].u_lane_rx.g_pointer_sync\[3\].u_sync.sync_q\[0\]$_DFF_P_ D ) + USE SIGNAL ;
    - n54 ( g_lane\[1\].u_lane_rx.g_pointer_sync\[3\].u_sync.sync_q\[0\]$_DFF_P_ QN ) + USE SIGNAL ;
    - n55 ( g_lane\[1\].u_lane_rx.g_entry\[0\].entry_q\[0\]$_DFF_P_ QN ) ( delay_n56 A ) + USE SIGNAL ;
    - n56 ( delay_n57 A ) ( delay_n56 Y ) + USE SIGNAL ;
    - n57 ( delay_n58 A ) ( delay_n57 Y ) + USE SIGNAL ;
    - n58 ( delay_n59 A ) ( delay_n58 Y ) + USE SIGNAL ;
    - n59 ( delay_n60 A ) ( delay_n59 Y ) + USE SIGNAL ;
    - n6 ( delay_n7 A ) ( delay_n6 Y ) + USE SIGNAL ;
    - n60 ( delay_n61 A ) ( delay_n60 Y ) + USE SIGNAL ;
    - n61 ( delay_n62 A ) ( delay_n61 Y ) + USE SIGNAL ;
    - n62 ( delay_n63 A ) ( delay_n62 Y ) + USE SIGNAL ;
    - n63 ( delay_n64 A ) ( delay_n63 Y ) + USE SIGNAL ;
    - n64 ( delay_n65 A ) ( delay_n64 Y ) + USE SIGNAL ;
    - n65 ( delay_n66 A ) ( delay_n65 Y ) + USE SIGNAL ;
    - n66 ( delay_n67 A ) ( delay_n66 Y ) + USE SIGNAL ;
    - n67 ( delay_n68 A ) ( delay_n67 Y ) + USE SIGNAL ;
    - n68 ( delay_n69 A ) ( delay_n68 Y ) + USE SIGNAL ;
    - n69 ( delay_n70 A ) ( delay_n69 Y ) + USE SIGNAL ;
    - n7 ( delay_n8 A ) ( delay_n7 Y ) + USE SIGNAL ;
    - n70 ( delay_n71 A ) ( delay_n70 Y ) + USE SIGNAL ;
    - n71 ( delay_n72 A ) ( delay_n71 Y ) + USE SIGNAL ;
    - n72 ( delay_n73 A ) ( delay_n72 Y ) + USE SIGNAL ;
    - n73 ( delay_n74 A ) ( delay_n73 Y ) + USE SIGNAL ;
    - n74 ( delay_n75 A ) ( delay_n74 Y ) + USE SIGNAL ;
    - n75 ( delay_n76 A ) ( delay_n75 Y ) + USE SIGNAL ;
    - n76 ( delay_n77 A ) ( delay_n76 Y ) + USE SIGNAL ;
    - n77 ( delay_n78 A ) ( delay_n77 Y ) + USE SIGNAL ;
    - n78 ( delay_n79 A ) ( delay_n78 Y ) + USE SIGNAL ;
    - n79 ( delay_n80 A ) ( delay_n79 Y ) + USE SIGNAL ;
    - n8 ( delay_n9 A ) ( delay_n8 Y ) + USE SIGNAL ;
    - n80 ( delay_n81 A ) ( delay_n80 Y ) + USE SIGNAL ;
    - n81 ( delay_n82 A ) ( delay_n81 Y ) + USE SIGNAL ;
    - n82 ( delay_n83 A ) ( delay_n82 Y ) + USE SIGNAL ;
    - n83 ( delay_n84 A ) ( delay_n83 Y ) + USE SIGNAL ;
    - n84 ( delay_n85 A ) ( delay_n84 Y ) + USE SIGNAL ;
    - n85 ( delay_n86 A ) ( delay_n85 Y ) + USE SIGNAL ;
    - n86 ( delay_n87 A ) ( delay_n86 Y ) + USE SIGNAL ;
    - n87 ( delay_n88 A ) ( delay_n87 Y ) + USE SIGNAL ;
    - n88 ( delay_n89 A ) ( delay_n88 Y ) + USE SIGNAL ;
    - n89 ( delay_n90 A ) ( delay_n89 Y ) + USE SIGNAL ;
    - n9 ( delay_n9 Y ) ( delay_n10 A ) + USE SIGNAL ;
    - n90 ( delay_n91 A ) ( delay_n90 Y ) + USE SIGNAL ;
    - n91 ( delay_n92 A ) ( delay_n91 Y ) + USE SIGNAL ;
    - n92 ( delay_n93 A ) ( delay_n92 Y ) + USE SIGNAL ;
    - n93 ( delay_n94 A ) ( delay_n93 Y ) + USE SIGNAL ;
    - n94 ( delay_n95 A ) ( delay_n94 Y ) + USE SIGNAL ;
    - n95 ( delay_n96 A ) ( delay_n95 Y ) + USE SIGNAL ;
    - n96 ( delay_n97 A ) ( delay_n96 Y ) + USE SIGNAL ;
    - n97 ( delay_n98 A ) ( delay_n97 Y ) + USE SIGNAL ;
    - n98 ( delay_n99 A ) ( delay_n98 Y ) + USE SIGNAL ;
    - n99 ( delay_n99 Y ) ( delay_n100 A ) + USE SIGNAL ;
    - one_ ( u_mgmt_reset.u_reset_sync.sync_q\[0\]$_DFF_PN0_ SETN ) ( u_mgmt_reset.u_reset_sync.sync_q\[0\]$_DFF_PN0_ D ) ( u_core_reset.u_reset_sync.sync_q\[0\]$_DFF_PN0_ SETN ) ( u_core_reset.u_reset_sync.sync_q\[0\]$_DFF_PN0_ D ) ( g_lane\[3\].u_lane_rx.g_rx_reset_sync\[0\].u_reset_sync.sync_q\[0\]$_DFF_PN0_ SETN ) ( g_lane\[3\].u_lane_rx.g_rx_reset_sync\[0\].u_reset_sync.sync_q\[0\]$_DFF_PN0_ D ) ( g_lane\[2\].u_lane_rx.g_rx_reset_sync\[0\].u_reset_sync.sync_q\[0\]$_DFF_PN0_ SETN )
      ( g_lane\[2\].u_lane_rx.g_rx_reset_sync\[0\].u_reset_sync.sync_q\[0\]$_DFF_PN0_ D ) ( g_lane\[1\].u_lane_rx.g_rx_reset_sync\[0\].u_reset_sync.sync_q\[0\]$_DFF_PN0_ SETN ) ( g_lane\[1\].u_lane_rx.g_rx_reset_sync\[0\].u_reset_sync.sync_q\[0\]$_DFF_PN0_ D ) ( g_lane\[0\].u_lane_rx.g_rx_reset_sync\[0\].u_reset_sync.sync_q\[0\]$_DFF_PN0_ SETN ) ( g_lane\[0\].u_lane_rx.g_rx_reset_sync\[0\].u_reset_sync.sync_q\[0\]$_DFF_PN0_ D ) + USE POWER ;
    - rx_clk0 ( PIN rx_clk0 ) ( g_lane\[0\].u_lane_rx.write_gray\[3\]$_DFF_P_ CLK ) ( g_lane\[0\].u_lane_rx.write_gray\[2\]$_DFF_P_ CLK ) ( g_lane\[0\].u_lane_rx.write_gray\[1\]$_DFF_P_ CLK ) ( g_lane\[0\].u_lane_rx.write_gray\[0\]$_DFF_P_ CLK ) ( g_lane\[0\].u_lane_rx.rx_data_q\[0\]$_DFF_P_ CLK ) ( g_lane\[0\].u_lane_rx.g_rx_reset_sync\[0\].u_reset_sync.sync_q\[0\]$_DFF_PN0_ CLK )
      ( g_lane\[0\].u_lane_rx.g_entry\[0\].entry_q\[0\]$_DFF_P_ CLK ) + USE SIGNAL ;
    - rx_clk1 ( PIN rx_clk1 ) ( g_lane\[1\].u_lane_rx.write_gray\[3\]$_DFF_P_ CLK ) ( g_lane\[1\].u_lane_rx.write_gray\[2\]$_DFF_P_ CLK ) ( g_lane\[1\].u_lane_rx.write_gray\[1\]$_DFF_P_ CLK ) ( g_lane\[1\].u_lane_rx.write_gray\[0\]$_DFF_P_ CLK ) ( g_lane\[1\].u_lane_rx.rx_data_q\[0\]$_DFF_P_ CLK ) ( g_lane\[1\].u_lane_rx.g_rx_reset_sync\[0\].u_reset_sync.sync_q\[0\]$_DFF_PN0_ CLK )
      ( g_lane\[1\].u_lane_rx.g_entry\[0\].entry_q\[0\]$_DFF_P_ CLK ) + USE SIGNAL ;
    - rx_clk2 ( PIN rx_clk2 ) ( g_lane\[2\].u_lane_rx.write_gray\[3\]$_DFF_P_ CLK ) ( g_lane\[2\].u_lane_rx.write_gray\[2\]$_DFF_P_ CLK ) ( g_lane\[2\].u_lane_rx.write_gray\[1\]$_DFF_P_ CLK ) ( g_lane\[2\].u_lane_rx.write_gray\[0\]$_DFF_P_ CLK ) ( g_lane\[2\].u_lane_rx.rx_data_q\[0\]$_DFF_P_ CLK ) ( g_lane\[2\].u_lane_rx.g_rx_reset_sync\[0\].u_reset_sync.sync_q\[0\]$_DFF_PN0_ CLK )
      ( g_lane\[2\].u_lane_rx.g_entry\[0\].entry_q\[0\]$_DFF_P_ CLK ) + USE SIGNAL ;
    - rx_clk3 ( PIN rx_clk3 ) ( g_lane\[3\].u_lane_rx.write_gray\[3\]$_DFF_P_ CLK ) ( g_lane\[3\].u_lane_rx.write_gray\[2\]$_DFF_P_ CLK ) ( g_lane\[3\].u_lane_rx.write_gray\[1\]$_DFF_P_ CLK ) ( g_lane\[3\].u_lane_rx.write_gray\[0\]$_DFF_P_ CLK ) ( g_lane\[3\].u_lane_rx.rx_data_q\[0\]$_DFF_P_ CLK ) ( g_lane\[3\].u_lane_rx.g_rx_reset_sync\[0\].u_reset_sync.sync_q\[0\]$_DFF_PN0_ CLK )
      ( g_lane\[3\].u_lane_rx.g_entry\[0\].entry_q\[0\]$_DFF_P_ CLK ) + USE SIGNAL ;
    - rx_data0 ( PIN rx_data0 ) ( g_lane\[0\].u_lane_rx.rx_data_q\[0\]$_DFF_P_ D ) + USE SIGNAL ;
    - rx_data1 ( PIN rx_data1 ) ( g_lane\[1\].u_lane_rx.rx_data_q\[0\]$_DFF_P_ D ) + USE SIGNAL ;
    - rx_data2 ( PIN rx_data2 ) ( g_lane\[2\].u_lane_rx.rx_data_q\[0\]$_DFF_P_ D ) + USE SIGNAL ;
    - rx_data3 ( PIN rx_data3 ) ( g_lane\[3\].u_lane_rx.rx_data_q\[0\]$_DFF_P_ D ) + USE SIGNAL ;
    - rx_rst_n0 ( PIN rx_rst_n0 ) ( reset_and0 A ) + USE SIGNAL ;
    - rx_rst_n1 ( PIN rx_rst_n1 ) ( reset_and1 A ) + USE SIGNAL ;
    - rx_rst_n2 ( PIN rx_rst_n2 ) ( reset_and2 A ) + USE SIGNAL ;
    - rx_rst_n3 ( PIN rx_rst_n3 ) ( reset_and3 A ) + USE SIGNAL ;
    - scan_en ( PIN scan_en ) + USE SIGNAL ;
    - zero_ ( u_core.spare\[9\]$_DFF_P_ D ) ( u_core.spare\[8\]$_DFF_P_ D ) ( u_core.spare\[7\]$_DFF_P_ D ) ( u_core.spare\[6\]$_DFF_P_ D ) ( u_core.spare\[5\]$_DFF_P_ D ) ( u_core.spare\[4\]$_DFF_P_ D ) ( u_core.spare\[3\]$_DFF_P_ D )
      ( u_core.spare\[2\]$_DFF_P_ D ) ( u_core.spare\[1\]$_DFF_P_ D ) ( u_core.spare\[19\]$_DFF_P_ D ) ( u_core.spare\[18\]$_DFF_P_ D ) ( u_core.spare\[17\]$_DFF_P_ D ) ( u_core.spare\[16\]$_DFF_P_ D ) ( u_core.spare\[15\]$_DFF_P_ D ) ( u_core.spare\[14\]$_DFF_P_ D )
      ( u_core.spare\[13\]$_DFF_P_ D ) ( u_core.spare\[12\]$_DFF_P_ D ) ( u_core.spare\[11\]$_DFF_P_ D ) ( u_core.spare\[10\]$_DFF_P_ D ) ( u_core.spare\[0\]$_DFF_P_ D ) + USE GROUND ;
END NETS
END DESIGN
