VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN vt_share_fill_bad ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 60000 1080 ) ;
COMPONENTS 105 ;
- fast_0 INVx1_ASAP7_75t_SL + PLACED ( 0 0 ) N ;
- fast_1 INVx1_ASAP7_75t_SL + PLACED ( 540 0 ) N ;
- slow_0 INVx1_ASAP7_75t_R + PLACED ( 1080 0 ) N ;
- slow_1 INVx1_ASAP7_75t_R + PLACED ( 1620 0 ) N ;
- slow_2 INVx1_ASAP7_75t_L + PLACED ( 2160 0 ) N ;
- fill_0 FILLER_ASAP7_75t_R + PLACED ( 2700 0 ) N ;
- fill_1 FILLER_ASAP7_75t_R + PLACED ( 3240 0 ) N ;
- fill_2 FILLER_ASAP7_75t_R + PLACED ( 3780 0 ) N ;
- fill_3 FILLER_ASAP7_75t_R + PLACED ( 4320 0 ) N ;
- fill_4 FILLER_ASAP7_75t_R + PLACED ( 4860 0 ) N ;
- fill_5 FILLER_ASAP7_75t_R + PLACED ( 5400 0 ) N ;
- fill_6 FILLER_ASAP7_75t_R + PLACED ( 5940 0 ) N ;
- fill_7 FILLER_ASAP7_75t_R + PLACED ( 6480 0 ) N ;
- fill_8 FILLER_ASAP7_75t_R + PLACED ( 7020 0 ) N ;
- fill_9 FILLER_ASAP7_75t_R + PLACED ( 7560 0 ) N ;
- fill_10 FILLER_ASAP7_75t_R + PLACED ( 8100 0 ) N ;
- fill_11 FILLER_ASAP7_75t_R + PLACED ( 8640 0 ) N ;
- fill_12 FILLER_ASAP7_75t_R + PLACED ( 9180 0 ) N ;
- fill_13 FILLER_ASAP7_75t_R + PLACED ( 9720 0 ) N ;
- fill_14 FILLER_ASAP7_75t_R + PLACED ( 10260 0 ) N ;
- fill_15 FILLER_ASAP7_75t_R + PLACED ( 10800 0 ) N ;
- fill_16 FILLER_ASAP7_75t_R + PLACED ( 11340 0 ) N ;
- fill_17 FILLER_ASAP7_75t_R + PLACED ( 11880 0 ) N ;
- fill_18 FILLER_ASAP7_75t_R + PLACED ( 12420 0 ) N ;
- fill_19 FILLER_ASAP7_75t_R + PLACED ( 12960 0 ) N ;
- fill_20 FILLER_ASAP7_75t_R + PLACED ( 13500 0 ) N ;
- fill_21 FILLER_ASAP7_75t_R + PLACED ( 14040 0 ) N ;
- fill_22 FILLER_ASAP7_75t_R + PLACED ( 14580 0 ) N ;
- fill_23 FILLER_ASAP7_75t_R + PLACED ( 15120 0 ) N ;
- fill_24 FILLER_ASAP7_75t_R + PLACED ( 15660 0 ) N ;
- fill_25 FILLER_ASAP7_75t_R + PLACED ( 16200 0 ) N ;
- fill_26 FILLER_ASAP7_75t_R + PLACED ( 16740 0 ) N ;
- fill_27 FILLER_ASAP7_75t_R + PLACED ( 17280 0 ) N ;
- fill_28 FILLER_ASAP7_75t_R + PLACED ( 17820 0 ) N ;
- fill_29 FILLER_ASAP7_75t_R + PLACED ( 18360 0 ) N ;
- fill_30 FILLER_ASAP7_75t_R + PLACED ( 18900 0 ) N ;
- fill_31 FILLER_ASAP7_75t_R + PLACED ( 19440 0 ) N ;
- fill_32 FILLER_ASAP7_75t_R + PLACED ( 19980 0 ) N ;
- fill_33 FILLER_ASAP7_75t_R + PLACED ( 20520 0 ) N ;
- fill_34 FILLER_ASAP7_75t_R + PLACED ( 21060 0 ) N ;
- fill_35 FILLER_ASAP7_75t_R + PLACED ( 21600 0 ) N ;
- fill_36 FILLER_ASAP7_75t_R + PLACED ( 22140 0 ) N ;
- fill_37 FILLER_ASAP7_75t_R + PLACED ( 22680 0 ) N ;
- fill_38 FILLER_ASAP7_75t_R + PLACED ( 23220 0 ) N ;
- fill_39 FILLER_ASAP7_75t_R + PLACED ( 23760 0 ) N ;
- fill_40 FILLER_ASAP7_75t_R + PLACED ( 24300 0 ) N ;
- fill_41 FILLER_ASAP7_75t_R + PLACED ( 24840 0 ) N ;
- fill_42 FILLER_ASAP7_75t_R + PLACED ( 25380 0 ) N ;
- fill_43 FILLER_ASAP7_75t_R + PLACED ( 25920 0 ) N ;
- fill_44 FILLER_ASAP7_75t_R + PLACED ( 26460 0 ) N ;
- fill_45 FILLER_ASAP7_75t_R + PLACED ( 27000 0 ) N ;
- fill_46 FILLER_ASAP7_75t_R + PLACED ( 27540 0 ) N ;
- fill_47 FILLER_ASAP7_75t_R + PLACED ( 28080 0 ) N ;
- fill_48 FILLER_ASAP7_75t_R + PLACED ( 28620 0 ) N ;
- fill_49 FILLER_ASAP7_75t_R + PLACED ( 29160 0 ) N ;
- fill_50 FILLER_ASAP7_75t_R + PLACED ( 29700 0 ) N ;
- fill_51 FILLER_ASAP7_75t_R + PLACED ( 30240 0 ) N ;
- fill_52 FILLER_ASAP7_75t_R + PLACED ( 30780 0 ) N ;
- fill_53 FILLER_ASAP7_75t_R + PLACED ( 31320 0 ) N ;
- fill_54 FILLER_ASAP7_75t_R + PLACED ( 31860 0 ) N ;
- fill_55 FILLER_ASAP7_75t_R + PLACED ( 32400 0 ) N ;
- fill_56 FILLER_ASAP7_75t_R + PLACED ( 32940 0 ) N ;
- fill_57 FILLER_ASAP7_75t_R + PLACED ( 33480 0 ) N ;
- fill_58 FILLER_ASAP7_75t_R + PLACED ( 34020 0 ) N ;
- fill_59 FILLER_ASAP7_75t_R + PLACED ( 34560 0 ) N ;
- fill_60 FILLER_ASAP7_75t_R + PLACED ( 35100 0 ) N ;
- fill_61 FILLER_ASAP7_75t_R + PLACED ( 35640 0 ) N ;
- fill_62 FILLER_ASAP7_75t_R + PLACED ( 36180 0 ) N ;
- fill_63 FILLER_ASAP7_75t_R + PLACED ( 36720 0 ) N ;
- fill_64 FILLER_ASAP7_75t_R + PLACED ( 37260 0 ) N ;
- fill_65 FILLER_ASAP7_75t_R + PLACED ( 37800 0 ) N ;
- fill_66 FILLER_ASAP7_75t_R + PLACED ( 38340 0 ) N ;
- fill_67 FILLER_ASAP7_75t_R + PLACED ( 38880 0 ) N ;
- fill_68 FILLER_ASAP7_75t_R + PLACED ( 39420 0 ) N ;
- fill_69 FILLER_ASAP7_75t_R + PLACED ( 39960 0 ) N ;
- fill_70 FILLER_ASAP7_75t_R + PLACED ( 40500 0 ) N ;
- fill_71 FILLER_ASAP7_75t_R + PLACED ( 41040 0 ) N ;
- fill_72 FILLER_ASAP7_75t_R + PLACED ( 41580 0 ) N ;
- fill_73 FILLER_ASAP7_75t_R + PLACED ( 42120 0 ) N ;
- fill_74 FILLER_ASAP7_75t_R + PLACED ( 42660 0 ) N ;
- fill_75 FILLER_ASAP7_75t_R + PLACED ( 43200 0 ) N ;
- fill_76 FILLER_ASAP7_75t_R + PLACED ( 43740 0 ) N ;
- fill_77 FILLER_ASAP7_75t_R + PLACED ( 44280 0 ) N ;
- fill_78 FILLER_ASAP7_75t_R + PLACED ( 44820 0 ) N ;
- fill_79 FILLER_ASAP7_75t_R + PLACED ( 45360 0 ) N ;
- fill_80 FILLER_ASAP7_75t_R + PLACED ( 45900 0 ) N ;
- fill_81 FILLER_ASAP7_75t_R + PLACED ( 46440 0 ) N ;
- fill_82 FILLER_ASAP7_75t_R + PLACED ( 46980 0 ) N ;
- fill_83 FILLER_ASAP7_75t_R + PLACED ( 47520 0 ) N ;
- fill_84 FILLER_ASAP7_75t_R + PLACED ( 48060 0 ) N ;
- fill_85 FILLER_ASAP7_75t_R + PLACED ( 48600 0 ) N ;
- fill_86 FILLER_ASAP7_75t_R + PLACED ( 49140 0 ) N ;
- fill_87 FILLER_ASAP7_75t_R + PLACED ( 49680 0 ) N ;
- fill_88 FILLER_ASAP7_75t_R + PLACED ( 50220 0 ) N ;
- fill_89 FILLER_ASAP7_75t_R + PLACED ( 50760 0 ) N ;
- fill_90 FILLER_ASAP7_75t_R + PLACED ( 51300 0 ) N ;
- fill_91 FILLER_ASAP7_75t_R + PLACED ( 51840 0 ) N ;
- fill_92 FILLER_ASAP7_75t_R + PLACED ( 52380 0 ) N ;
- fill_93 FILLER_ASAP7_75t_R + PLACED ( 52920 0 ) N ;
- fill_94 FILLER_ASAP7_75t_R + PLACED ( 53460 0 ) N ;
- fill_95 FILLER_ASAP7_75t_R + PLACED ( 54000 0 ) N ;
- fill_96 FILLER_ASAP7_75t_R + PLACED ( 54540 0 ) N ;
- fill_97 FILLER_ASAP7_75t_R + PLACED ( 55080 0 ) N ;
- fill_98 FILLER_ASAP7_75t_R + PLACED ( 55620 0 ) N ;
- fill_99 FILLER_ASAP7_75t_R + PLACED ( 56160 0 ) N ;
END COMPONENTS
END DESIGN
