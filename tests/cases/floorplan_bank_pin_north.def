# Written by floorplan_bank_pin_north.py.
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN dir_bank ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 62000 172000 ) ;
COMPONENTS 4 ;
- u_array_g_array[0].u_macro fakeram_256x64 + FIXED ( 44200 1080 ) N ;
- u_array_g_array[1].u_macro fakeram_256x64 + FIXED ( 44200 43080 ) N ;
- u_array_g_array[2].u_macro fakeram_256x64 + FIXED ( 44200 85080 ) N ;
- u_array_g_array[3].u_macro fakeram_256x64 + FIXED ( 44200 127080 ) N ;
END COMPONENTS
PINS 177 ;
- clk + NET clk + DIRECTION INPUT + USE SIGNAL + LAYER M5 ( -12 0 ) ( 12 200 ) + PLACED ( 1080 0 ) N ;
- rst_n + NET rst_n + DIRECTION INPUT + USE SIGNAL + LAYER M5 ( -12 0 ) ( 12 200 ) + PLACED ( 1224 0 ) N ;
- scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL + LAYER M5 ( -12 0 ) ( 12 200 ) + PLACED ( 1368 0 ) N ;
- scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL + LAYER M5 ( -12 0 ) ( 12 200 ) + PLACED ( 1512 0 ) N ;
- scan_in[1] + NET scan_in[1] + DIRECTION INPUT + USE SIGNAL + LAYER M5 ( -12 0 ) ( 12 200 ) + PLACED ( 1656 0 ) N ;
- scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL + LAYER M5 ( -12 0 ) ( 12 200 ) + PLACED ( 1800 0 ) N ;
- scan_out[1] + NET scan_out[1] + DIRECTION OUTPUT + USE SIGNAL + LAYER M5 ( -12 0 ) ( 12 200 ) + PLACED ( 1944 0 ) N ;
- req_valid + NET req_valid + DIRECTION INPUT + USE SIGNAL + LAYER M5 ( -12 0 ) ( 12 200 ) + PLACED ( 2088 0 ) N ;
- req_payload[0] + NET req_payload[0] + DIRECTION INPUT + USE SIGNAL + LAYER M5 ( -12 0 ) ( 12 200 ) + PLACED ( 2232 0 ) N ;
- req_payload[1] + NET req_payload[1] + DIRECTION INPUT + USE SIGNAL + LAYER M5 ( -12 0 ) ( 12 200 ) + PLACED ( 2376 0 ) N ;
- req_payload[2] + NET req_payload[2] + DIRECTION INPUT + USE SIGNAL + LAYER M5 ( -12 0 ) ( 12 200 ) + PLACED ( 2520 0 ) N ;
- req_payload[3] + NET req_payload[3] + DIRECTION INPUT + USE SIGNAL + LAYER M5 ( -12 0 ) ( 12 200 ) + PLACED ( 2664 0 ) N ;
- req_payload[4] + NET req_payload[4] + DIRECTION INPUT + USE SIGNAL + LAYER M5 ( -12 0 ) ( 12 200 ) + PLACED ( 2808 0 ) N ;
- req_payload[5] + NET req_payload[5] + DIRECTION INPUT + USE SIGNAL + LAYER M5 ( -12 0 ) ( 12 200 ) + PLACED ( 2952 0 ) N ;
- req_payload[6] + NET req_payload[6] + DIRECTION INPUT + USE SIGNAL + LAYER M5 ( -12 0 ) ( 12 200 ) + PLACED ( 3096 0 ) N ;
- req_payload[7] + NET req_payload[7] + DIRECTION INPUT + USE SIGNAL + LAYER M5 ( -12 0 ) ( 12 200 ) + PLACED ( 3240 0 ) N ;
- req_payload[8] + NET req_payload[8] + DIRECTION INPUT + USE SIGNAL + LAYER M5 ( -12 0 ) ( 12 200 ) + PLACED ( 3384 0 ) N ;
- req_payload[9] + NET req_payload[9] + DIRECTION INPUT + USE SIGNAL + LAYER M5 ( -12 0 ) ( 12 200 ) + PLACED ( 3528 0 ) N ;
- req_payload[10] + NET req_payload[10] + DIRECTION INPUT + USE SIGNAL + LAYER M5 ( -12 0 ) ( 12 200 ) + PLACED ( 3672 0 ) N ;
- req_payload[11] + NET req_payload[11] + DIRECTION INPUT + USE SIGNAL + LAYER M5 ( -12 0 ) ( 12 200 ) + PLACED ( 3816 0 ) N ;
- req_payload[12] + NET req_payload[12] + DIRECTION INPUT + USE SIGNAL + LAYER M5 ( -12 0 ) ( 12 200 ) + PLACED ( 3960 0 ) N ;
- req_payload[13] + NET req_payload[13] + DIRECTION INPUT + USE SIGNAL + LAYER M5 ( -12 0 ) ( 12 200 ) + PLACED ( 4104 0 ) N ;
- req_payload[14] + NET req_payload[14] + DIRECTION INPUT + USE SIGNAL + LAYER M5 ( -12 0 ) ( 12 200 ) + PLACED ( 4248 0 ) N ;
- req_payload[15] + NET req_payload[15] + DIRECTION INPUT + USE SIGNAL + LAYER M5 ( -12 0 ) ( 12 200 ) + PLACED ( 4392 0 ) N ;
- req_payload[16] + NET req_payload[16] + DIRECTION INPUT + USE SIGNAL + LAYER M5 ( -12 0 ) ( 12 200 ) + PLACED ( 4536 0 ) N ;
- req_payload[17] + NET req_payload[17] + DIRECTION INPUT + USE SIGNAL + LAYER M5 ( -12 0 ) ( 12 200 ) + PLACED ( 4680 0 ) N ;
- req_payload[18] + NET req_payload[18] + DIRECTION INPUT + USE SIGNAL + LAYER M5 ( -12 0 ) ( 12 200 ) + PLACED ( 4824 0 ) N ;
- req_payload[19] + NET req_payload[19] + DIRECTION INPUT + USE SIGNAL + LAYER M5 ( -12 0 ) ( 12 200 ) + PLACED ( 4968 0 ) N ;
- req_payload[20] + NET req_payload[20] + DIRECTION INPUT + USE SIGNAL + LAYER M5 ( -12 0 ) ( 12 200 ) + PLACED ( 5112 0 ) N ;
- req_payload[21] + NET req_payload[21] + DIRECTION INPUT + USE SIGNAL + LAYER M5 ( -12 0 ) ( 12 200 ) + PLACED ( 5256 0 ) N ;
- req_payload[22] + NET req_payload[22] + DIRECTION INPUT + USE SIGNAL + LAYER M5 ( -12 0 ) ( 12 200 ) + PLACED ( 5400 0 ) N ;
- req_payload[23] + NET req_payload[23] + DIRECTION INPUT + USE SIGNAL + LAYER M5 ( -12 0 ) ( 12 200 ) + PLACED ( 5544 0 ) N ;
- req_payload[24] + NET req_payload[24] + DIRECTION INPUT + USE SIGNAL + LAYER M5 ( -12 0 ) ( 12 200 ) + PLACED ( 5688 0 ) N ;
- req_payload[25] + NET req_payload[25] + DIRECTION INPUT + USE SIGNAL + LAYER M5 ( -12 0 ) ( 12 200 ) + PLACED ( 5832 0 ) N ;
- req_payload[26] + NET req_payload[26] + DIRECTION INPUT + USE SIGNAL + LAYER M5 ( -12 0 ) ( 12 200 ) + PLACED ( 5976 0 ) N ;
- req_payload[27] + NET req_payload[27] + DIRECTION INPUT + USE SIGNAL + LAYER M5 ( -12 0 ) ( 12 200 ) + PLACED ( 6120 0 ) N ;
- req_payload[28] + NET req_payload[28] + DIRECTION INPUT + USE SIGNAL + LAYER M5 ( -12 0 ) ( 12 200 ) + PLACED ( 6264 0 ) N ;
- req_payload[29] + NET req_payload[29] + DIRECTION INPUT + USE SIGNAL + LAYER M5 ( -12 0 ) ( 12 200 ) + PLACED ( 6408 0 ) N ;
- req_payload[30] + NET req_payload[30] + DIRECTION INPUT + USE SIGNAL + LAYER M5 ( -12 0 ) ( 12 200 ) + PLACED ( 6552 0 ) N ;
- req_payload[31] + NET req_payload[31] + DIRECTION INPUT + USE SIGNAL + LAYER M5 ( -12 0 ) ( 12 200 ) + PLACED ( 6696 0 ) N ;
- req_payload[32] + NET req_payload[32] + DIRECTION INPUT + USE SIGNAL + LAYER M5 ( -12 0 ) ( 12 200 ) + PLACED ( 6840 0 ) N ;
- req_payload[33] + NET req_payload[33] + DIRECTION INPUT + USE SIGNAL + LAYER M5 ( -12 0 ) ( 12 200 ) + PLACED ( 6984 0 ) N ;
- req_payload[34] + NET req_payload[34] + DIRECTION INPUT + USE SIGNAL + LAYER M5 ( -12 0 ) ( 12 200 ) + PLACED ( 7128 0 ) N ;
- req_payload[35] + NET req_payload[35] + DIRECTION INPUT + USE SIGNAL + LAYER M5 ( -12 0 ) ( 12 200 ) + PLACED ( 7272 0 ) N ;
- req_payload[36] + NET req_payload[36] + DIRECTION INPUT + USE SIGNAL + LAYER M5 ( -12 0 ) ( 12 200 ) + PLACED ( 7416 0 ) N ;
- req_payload[37] + NET req_payload[37] + DIRECTION INPUT + USE SIGNAL + LAYER M5 ( -12 0 ) ( 12 200 ) + PLACED ( 7560 0 ) N ;
- req_payload[38] + NET req_payload[38] + DIRECTION INPUT + USE SIGNAL + LAYER M5 ( -12 0 ) ( 12 200 ) + PLACED ( 7704 0 ) N ;
- req_payload[39] + NET req_payload[39] + DIRECTION INPUT + USE SIGNAL + LAYER M5 ( -12 0 ) ( 12 200 ) + PLACED ( 7848 0 ) N ;
- req_payload[40] + NET req_payload[40] + DIRECTION INPUT + USE SIGNAL + LAYER M5 ( -12 0 ) ( 12 200 ) + PLACED ( 7992 0 ) N ;
- req_credit + NET req_credit + DIRECTION OUTPUT + USE SIGNAL + LAYER M5 ( -12 0 ) ( 12 200 ) + PLACED ( 8136 172000 ) S ;
- resp_valid + NET resp_valid + DIRECTION OUTPUT + USE SIGNAL + LAYER M5 ( -12 0 ) ( 12 200 ) + PLACED ( 8280 0 ) N ;
- resp_payload[0] + NET resp_payload[0] + DIRECTION OUTPUT + USE SIGNAL + LAYER M5 ( -12 0 ) ( 12 200 ) + PLACED ( 8424 0 ) N ;
- resp_payload[1] + NET resp_payload[1] + DIRECTION OUTPUT + USE SIGNAL + LAYER M5 ( -12 0 ) ( 12 200 ) + PLACED ( 8568 0 ) N ;
- resp_payload[2] + NET resp_payload[2] + DIRECTION OUTPUT + USE SIGNAL + LAYER M5 ( -12 0 ) ( 12 200 ) + PLACED ( 8712 0 ) N ;
- resp_payload[3] + NET resp_payload[3] + DIRECTION OUTPUT + USE SIGNAL + LAYER M5 ( -12 0 ) ( 12 200 ) + PLACED ( 8856 0 ) N ;
- resp_payload[4] + NET resp_payload[4] + DIRECTION OUTPUT + USE SIGNAL + LAYER M5 ( -12 0 ) ( 12 200 ) + PLACED ( 9000 0 ) N ;
- resp_payload[5] + NET resp_payload[5] + DIRECTION OUTPUT + USE SIGNAL + LAYER M5 ( -12 0 ) ( 12 200 ) + PLACED ( 9144 0 ) N ;
- resp_payload[6] + NET resp_payload[6] + DIRECTION OUTPUT + USE SIGNAL + LAYER M5 ( -12 0 ) ( 12 200 ) + PLACED ( 9288 0 ) N ;
- resp_payload[7] + NET resp_payload[7] + DIRECTION OUTPUT + USE SIGNAL + LAYER M5 ( -12 0 ) ( 12 200 ) + PLACED ( 9432 0 ) N ;
- resp_payload[8] + NET resp_payload[8] + DIRECTION OUTPUT + USE SIGNAL + LAYER M5 ( -12 0 ) ( 12 200 ) + PLACED ( 9576 0 ) N ;
- resp_payload[9] + NET resp_payload[9] + DIRECTION OUTPUT + USE SIGNAL + LAYER M5 ( -12 0 ) ( 12 200 ) + PLACED ( 9720 0 ) N ;
- resp_payload[10] + NET resp_payload[10] + DIRECTION OUTPUT + USE SIGNAL + LAYER M5 ( -12 0 ) ( 12 200 ) + PLACED ( 9864 0 ) N ;
- resp_payload[11] + NET resp_payload[11] + DIRECTION OUTPUT + USE SIGNAL + LAYER M5 ( -12 0 ) ( 12 200 ) + PLACED ( 10008 0 ) N ;
- resp_payload[12] + NET resp_payload[12] + DIRECTION OUTPUT + USE SIGNAL + LAYER M5 ( -12 0 ) ( 12 200 ) + PLACED ( 10152 0 ) N ;
- resp_payload[13] + NET resp_payload[13] + DIRECTION OUTPUT + USE SIGNAL + LAYER M5 ( -12 0 ) ( 12 200 ) + PLACED ( 10296 0 ) N ;
- resp_payload[14] + NET resp_payload[14] + DIRECTION OUTPUT + USE SIGNAL + LAYER M5 ( -12 0 ) ( 12 200 ) + PLACED ( 10440 0 ) N ;
- resp_payload[15] + NET resp_payload[15] + DIRECTION OUTPUT + USE SIGNAL + LAYER M5 ( -12 0 ) ( 12 200 ) + PLACED ( 10584 0 ) N ;
- resp_payload[16] + NET resp_payload[16] + DIRECTION OUTPUT + USE SIGNAL + LAYER M5 ( -12 0 ) ( 12 200 ) + PLACED ( 10728 0 ) N ;
- resp_credit + NET resp_credit + DIRECTION INPUT + USE SIGNAL + LAYER M5 ( -12 0 ) ( 12 200 ) + PLACED ( 10872 0 ) N ;
- msg_valid + NET msg_valid + DIRECTION OUTPUT + USE SIGNAL + LAYER M5 ( -12 0 ) ( 12 200 ) + PLACED ( 11016 0 ) N ;
- msg_payload[0] + NET msg_payload[0] + DIRECTION OUTPUT + USE SIGNAL + LAYER M5 ( -12 0 ) ( 12 200 ) + PLACED ( 11160 0 ) N ;
- msg_payload[1] + NET msg_payload[1] + DIRECTION OUTPUT + USE SIGNAL + LAYER M5 ( -12 0 ) ( 12 200 ) + PLACED ( 11304 0 ) N ;
- msg_payload[2] + NET msg_payload[2] + DIRECTION OUTPUT + USE SIGNAL + LAYER M5 ( -12 0 ) ( 12 200 ) + PLACED ( 11448 0 ) N ;
- msg_payload[3] + NET msg_payload[3] + DIRECTION OUTPUT + USE SIGNAL + LAYER M5 ( -12 0 ) ( 12 200 ) + PLACED ( 11592 0 ) N ;
- msg_payload[4] + NET msg_payload[4] + DIRECTION OUTPUT + USE SIGNAL + LAYER M5 ( -12 0 ) ( 12 200 ) + PLACED ( 11736 0 ) N ;
- msg_payload[5] + NET msg_payload[5] + DIRECTION OUTPUT + USE SIGNAL + LAYER M5 ( -12 0 ) ( 12 200 ) + PLACED ( 11880 0 ) N ;
- msg_payload[6] + NET msg_payload[6] + DIRECTION OUTPUT + USE SIGNAL + LAYER M5 ( -12 0 ) ( 12 200 ) + PLACED ( 12024 0 ) N ;
- msg_payload[7] + NET msg_payload[7] + DIRECTION OUTPUT + USE SIGNAL + LAYER M5 ( -12 0 ) ( 12 200 ) + PLACED ( 12168 0 ) N ;
- msg_payload[8] + NET msg_payload[8] + DIRECTION OUTPUT + USE SIGNAL + LAYER M5 ( -12 0 ) ( 12 200 ) + PLACED ( 12312 0 ) N ;
- msg_payload[9] + NET msg_payload[9] + DIRECTION OUTPUT + USE SIGNAL + LAYER M5 ( -12 0 ) ( 12 200 ) + PLACED ( 12456 0 ) N ;
- msg_payload[10] + NET msg_payload[10] + DIRECTION OUTPUT + USE SIGNAL + LAYER M5 ( -12 0 ) ( 12 200 ) + PLACED ( 12600 0 ) N ;
- msg_payload[11] + NET msg_payload[11] + DIRECTION OUTPUT + USE SIGNAL + LAYER M5 ( -12 0 ) ( 12 200 ) + PLACED ( 12744 0 ) N ;
- msg_payload[12] + NET msg_payload[12] + DIRECTION OUTPUT + USE SIGNAL + LAYER M5 ( -12 0 ) ( 12 200 ) + PLACED ( 12888 0 ) N ;
- msg_payload[13] + NET msg_payload[13] + DIRECTION OUTPUT + USE SIGNAL + LAYER M5 ( -12 0 ) ( 12 200 ) + PLACED ( 13032 0 ) N ;
- msg_payload[14] + NET msg_payload[14] + DIRECTION OUTPUT + USE SIGNAL + LAYER M5 ( -12 0 ) ( 12 200 ) + PLACED ( 13176 0 ) N ;
- msg_payload[15] + NET msg_payload[15] + DIRECTION OUTPUT + USE SIGNAL + LAYER M5 ( -12 0 ) ( 12 200 ) + PLACED ( 13320 0 ) N ;
- msg_payload[16] + NET msg_payload[16] + DIRECTION OUTPUT + USE SIGNAL + LAYER M5 ( -12 0 ) ( 12 200 ) + PLACED ( 13464 0 ) N ;
- msg_payload[17] + NET msg_payload[17] + DIRECTION OUTPUT + USE SIGNAL + LAYER M5 ( -12 0 ) ( 12 200 ) + PLACED ( 13608 0 ) N ;
- msg_payload[18] + NET msg_payload[18] + DIRECTION OUTPUT + USE SIGNAL + LAYER M5 ( -12 0 ) ( 12 200 ) + PLACED ( 13752 0 ) N ;
- msg_payload[19] + NET msg_payload[19] + DIRECTION OUTPUT + USE SIGNAL + LAYER M5 ( -12 0 ) ( 12 200 ) + PLACED ( 13896 0 ) N ;
- msg_payload[20] + NET msg_payload[20] + DIRECTION OUTPUT + USE SIGNAL + LAYER M5 ( -12 0 ) ( 12 200 ) + PLACED ( 14040 0 ) N ;
- msg_payload[21] + NET msg_payload[21] + DIRECTION OUTPUT + USE SIGNAL + LAYER M5 ( -12 0 ) ( 12 200 ) + PLACED ( 14184 0 ) N ;
- msg_payload[22] + NET msg_payload[22] + DIRECTION OUTPUT + USE SIGNAL + LAYER M5 ( -12 0 ) ( 12 200 ) + PLACED ( 14328 0 ) N ;
- msg_payload[23] + NET msg_payload[23] + DIRECTION OUTPUT + USE SIGNAL + LAYER M5 ( -12 0 ) ( 12 200 ) + PLACED ( 14472 0 ) N ;
- msg_payload[24] + NET msg_payload[24] + DIRECTION OUTPUT + USE SIGNAL + LAYER M5 ( -12 0 ) ( 12 200 ) + PLACED ( 14616 0 ) N ;
- msg_payload[25] + NET msg_payload[25] + DIRECTION OUTPUT + USE SIGNAL + LAYER M5 ( -12 0 ) ( 12 200 ) + PLACED ( 14760 0 ) N ;
- msg_payload[26] + NET msg_payload[26] + DIRECTION OUTPUT + USE SIGNAL + LAYER M5 ( -12 0 ) ( 12 200 ) + PLACED ( 14904 0 ) N ;
- msg_payload[27] + NET msg_payload[27] + DIRECTION OUTPUT + USE SIGNAL + LAYER M5 ( -12 0 ) ( 12 200 ) + PLACED ( 15048 0 ) N ;
- msg_payload[28] + NET msg_payload[28] + DIRECTION OUTPUT + USE SIGNAL + LAYER M5 ( -12 0 ) ( 12 200 ) + PLACED ( 15192 0 ) N ;
- msg_payload[29] + NET msg_payload[29] + DIRECTION OUTPUT + USE SIGNAL + LAYER M5 ( -12 0 ) ( 12 200 ) + PLACED ( 15336 0 ) N ;
- msg_payload[30] + NET msg_payload[30] + DIRECTION OUTPUT + USE SIGNAL + LAYER M5 ( -12 0 ) ( 12 200 ) + PLACED ( 15480 0 ) N ;
- msg_payload[31] + NET msg_payload[31] + DIRECTION OUTPUT + USE SIGNAL + LAYER M5 ( -12 0 ) ( 12 200 ) + PLACED ( 15624 0 ) N ;
- msg_payload[32] + NET msg_payload[32] + DIRECTION OUTPUT + USE SIGNAL + LAYER M5 ( -12 0 ) ( 12 200 ) + PLACED ( 15768 0 ) N ;
- msg_payload[33] + NET msg_payload[33] + DIRECTION OUTPUT + USE SIGNAL + LAYER M5 ( -12 0 ) ( 12 200 ) + PLACED ( 15912 0 ) N ;
- msg_payload[34] + NET msg_payload[34] + DIRECTION OUTPUT + USE SIGNAL + LAYER M5 ( -12 0 ) ( 12 200 ) + PLACED ( 16056 0 ) N ;
- msg_payload[35] + NET msg_payload[35] + DIRECTION OUTPUT + USE SIGNAL + LAYER M5 ( -12 0 ) ( 12 200 ) + PLACED ( 16200 0 ) N ;
- msg_payload[36] + NET msg_payload[36] + DIRECTION OUTPUT + USE SIGNAL + LAYER M5 ( -12 0 ) ( 12 200 ) + PLACED ( 16344 0 ) N ;
- msg_payload[37] + NET msg_payload[37] + DIRECTION OUTPUT + USE SIGNAL + LAYER M5 ( -12 0 ) ( 12 200 ) + PLACED ( 16488 0 ) N ;
- msg_payload[38] + NET msg_payload[38] + DIRECTION OUTPUT + USE SIGNAL + LAYER M5 ( -12 0 ) ( 12 200 ) + PLACED ( 16632 0 ) N ;
- msg_payload[39] + NET msg_payload[39] + DIRECTION OUTPUT + USE SIGNAL + LAYER M5 ( -12 0 ) ( 12 200 ) + PLACED ( 16776 0 ) N ;
- msg_payload[40] + NET msg_payload[40] + DIRECTION OUTPUT + USE SIGNAL + LAYER M5 ( -12 0 ) ( 12 200 ) + PLACED ( 16920 0 ) N ;
- msg_payload[41] + NET msg_payload[41] + DIRECTION OUTPUT + USE SIGNAL + LAYER M5 ( -12 0 ) ( 12 200 ) + PLACED ( 17064 0 ) N ;
- msg_payload[42] + NET msg_payload[42] + DIRECTION OUTPUT + USE SIGNAL + LAYER M5 ( -12 0 ) ( 12 200 ) + PLACED ( 17208 0 ) N ;
- msg_payload[43] + NET msg_payload[43] + DIRECTION OUTPUT + USE SIGNAL + LAYER M5 ( -12 0 ) ( 12 200 ) + PLACED ( 17352 0 ) N ;
- msg_payload[44] + NET msg_payload[44] + DIRECTION OUTPUT + USE SIGNAL + LAYER M5 ( -12 0 ) ( 12 200 ) + PLACED ( 17496 0 ) N ;
- msg_payload[45] + NET msg_payload[45] + DIRECTION OUTPUT + USE SIGNAL + LAYER M5 ( -12 0 ) ( 12 200 ) + PLACED ( 17640 0 ) N ;
- msg_payload[46] + NET msg_payload[46] + DIRECTION OUTPUT + USE SIGNAL + LAYER M5 ( -12 0 ) ( 12 200 ) + PLACED ( 17784 0 ) N ;
- msg_payload[47] + NET msg_payload[47] + DIRECTION OUTPUT + USE SIGNAL + LAYER M5 ( -12 0 ) ( 12 200 ) + PLACED ( 17928 0 ) N ;
- msg_payload[48] + NET msg_payload[48] + DIRECTION OUTPUT + USE SIGNAL + LAYER M5 ( -12 0 ) ( 12 200 ) + PLACED ( 18072 0 ) N ;
- msg_payload[49] + NET msg_payload[49] + DIRECTION OUTPUT + USE SIGNAL + LAYER M5 ( -12 0 ) ( 12 200 ) + PLACED ( 18216 0 ) N ;
- msg_payload[50] + NET msg_payload[50] + DIRECTION OUTPUT + USE SIGNAL + LAYER M5 ( -12 0 ) ( 12 200 ) + PLACED ( 18360 0 ) N ;
- msg_payload[51] + NET msg_payload[51] + DIRECTION OUTPUT + USE SIGNAL + LAYER M5 ( -12 0 ) ( 12 200 ) + PLACED ( 18504 0 ) N ;
- msg_payload[52] + NET msg_payload[52] + DIRECTION OUTPUT + USE SIGNAL + LAYER M5 ( -12 0 ) ( 12 200 ) + PLACED ( 18648 0 ) N ;
- msg_payload[53] + NET msg_payload[53] + DIRECTION OUTPUT + USE SIGNAL + LAYER M5 ( -12 0 ) ( 12 200 ) + PLACED ( 18792 0 ) N ;
- msg_payload[54] + NET msg_payload[54] + DIRECTION OUTPUT + USE SIGNAL + LAYER M5 ( -12 0 ) ( 12 200 ) + PLACED ( 18936 0 ) N ;
- msg_payload[55] + NET msg_payload[55] + DIRECTION OUTPUT + USE SIGNAL + LAYER M5 ( -12 0 ) ( 12 200 ) + PLACED ( 19080 0 ) N ;
- msg_payload[56] + NET msg_payload[56] + DIRECTION OUTPUT + USE SIGNAL + LAYER M5 ( -12 0 ) ( 12 200 ) + PLACED ( 19224 0 ) N ;
- msg_payload[57] + NET msg_payload[57] + DIRECTION OUTPUT + USE SIGNAL + LAYER M5 ( -12 0 ) ( 12 200 ) + PLACED ( 19368 0 ) N ;
- msg_payload[58] + NET msg_payload[58] + DIRECTION OUTPUT + USE SIGNAL + LAYER M5 ( -12 0 ) ( 12 200 ) + PLACED ( 19512 0 ) N ;
- msg_payload[59] + NET msg_payload[59] + DIRECTION OUTPUT + USE SIGNAL + LAYER M5 ( -12 0 ) ( 12 200 ) + PLACED ( 19656 0 ) N ;
- msg_payload[60] + NET msg_payload[60] + DIRECTION OUTPUT + USE SIGNAL + LAYER M5 ( -12 0 ) ( 12 200 ) + PLACED ( 19800 0 ) N ;
- msg_payload[61] + NET msg_payload[61] + DIRECTION OUTPUT + USE SIGNAL + LAYER M5 ( -12 0 ) ( 12 200 ) + PLACED ( 19944 0 ) N ;
- msg_payload[62] + NET msg_payload[62] + DIRECTION OUTPUT + USE SIGNAL + LAYER M5 ( -12 0 ) ( 12 200 ) + PLACED ( 20088 0 ) N ;
- msg_payload[63] + NET msg_payload[63] + DIRECTION OUTPUT + USE SIGNAL + LAYER M5 ( -12 0 ) ( 12 200 ) + PLACED ( 20232 0 ) N ;
- msg_payload[64] + NET msg_payload[64] + DIRECTION OUTPUT + USE SIGNAL + LAYER M5 ( -12 0 ) ( 12 200 ) + PLACED ( 20376 0 ) N ;
- msg_payload[65] + NET msg_payload[65] + DIRECTION OUTPUT + USE SIGNAL + LAYER M5 ( -12 0 ) ( 12 200 ) + PLACED ( 20520 0 ) N ;
- msg_payload[66] + NET msg_payload[66] + DIRECTION OUTPUT + USE SIGNAL + LAYER M5 ( -12 0 ) ( 12 200 ) + PLACED ( 20664 0 ) N ;
- msg_payload[67] + NET msg_payload[67] + DIRECTION OUTPUT + USE SIGNAL + LAYER M5 ( -12 0 ) ( 12 200 ) + PLACED ( 20808 0 ) N ;
- msg_payload[68] + NET msg_payload[68] + DIRECTION OUTPUT + USE SIGNAL + LAYER M5 ( -12 0 ) ( 12 200 ) + PLACED ( 20952 0 ) N ;
- msg_payload[69] + NET msg_payload[69] + DIRECTION OUTPUT + USE SIGNAL + LAYER M5 ( -12 0 ) ( 12 200 ) + PLACED ( 21096 0 ) N ;
- msg_payload[70] + NET msg_payload[70] + DIRECTION OUTPUT + USE SIGNAL + LAYER M5 ( -12 0 ) ( 12 200 ) + PLACED ( 21240 0 ) N ;
- msg_payload[71] + NET msg_payload[71] + DIRECTION OUTPUT + USE SIGNAL + LAYER M5 ( -12 0 ) ( 12 200 ) + PLACED ( 21384 0 ) N ;
- msg_payload[72] + NET msg_payload[72] + DIRECTION OUTPUT + USE SIGNAL + LAYER M5 ( -12 0 ) ( 12 200 ) + PLACED ( 21528 0 ) N ;
- msg_payload[73] + NET msg_payload[73] + DIRECTION OUTPUT + USE SIGNAL + LAYER M5 ( -12 0 ) ( 12 200 ) + PLACED ( 21672 0 ) N ;
- msg_payload[74] + NET msg_payload[74] + DIRECTION OUTPUT + USE SIGNAL + LAYER M5 ( -12 0 ) ( 12 200 ) + PLACED ( 21816 0 ) N ;
- snoop_credit + NET snoop_credit + DIRECTION INPUT + USE SIGNAL + LAYER M5 ( -12 0 ) ( 12 200 ) + PLACED ( 21960 0 ) N ;
- cmp_valid + NET cmp_valid + DIRECTION INPUT + USE SIGNAL + LAYER M5 ( -12 0 ) ( 12 200 ) + PLACED ( 22104 0 ) N ;
- cmp_payload[0] + NET cmp_payload[0] + DIRECTION INPUT + USE SIGNAL + LAYER M5 ( -12 0 ) ( 12 200 ) + PLACED ( 22248 0 ) N ;
- cmp_payload[1] + NET cmp_payload[1] + DIRECTION INPUT + USE SIGNAL + LAYER M5 ( -12 0 ) ( 12 200 ) + PLACED ( 22392 0 ) N ;
- cmp_payload[2] + NET cmp_payload[2] + DIRECTION INPUT + USE SIGNAL + LAYER M5 ( -12 0 ) ( 12 200 ) + PLACED ( 22536 0 ) N ;
- cmp_payload[3] + NET cmp_payload[3] + DIRECTION INPUT + USE SIGNAL + LAYER M5 ( -12 0 ) ( 12 200 ) + PLACED ( 22680 0 ) N ;
- cmp_payload[4] + NET cmp_payload[4] + DIRECTION INPUT + USE SIGNAL + LAYER M5 ( -12 0 ) ( 12 200 ) + PLACED ( 22824 0 ) N ;
- cmp_payload[5] + NET cmp_payload[5] + DIRECTION INPUT + USE SIGNAL + LAYER M5 ( -12 0 ) ( 12 200 ) + PLACED ( 22968 0 ) N ;
- cmp_payload[6] + NET cmp_payload[6] + DIRECTION INPUT + USE SIGNAL + LAYER M5 ( -12 0 ) ( 12 200 ) + PLACED ( 23112 0 ) N ;
- cmp_payload[7] + NET cmp_payload[7] + DIRECTION INPUT + USE SIGNAL + LAYER M5 ( -12 0 ) ( 12 200 ) + PLACED ( 23256 0 ) N ;
- cmp_payload[8] + NET cmp_payload[8] + DIRECTION INPUT + USE SIGNAL + LAYER M5 ( -12 0 ) ( 12 200 ) + PLACED ( 23400 0 ) N ;
- cmp_payload[9] + NET cmp_payload[9] + DIRECTION INPUT + USE SIGNAL + LAYER M5 ( -12 0 ) ( 12 200 ) + PLACED ( 23544 0 ) N ;
- cmp_payload[10] + NET cmp_payload[10] + DIRECTION INPUT + USE SIGNAL + LAYER M5 ( -12 0 ) ( 12 200 ) + PLACED ( 23688 0 ) N ;
- cmp_payload[11] + NET cmp_payload[11] + DIRECTION INPUT + USE SIGNAL + LAYER M5 ( -12 0 ) ( 12 200 ) + PLACED ( 23832 0 ) N ;
- cmp_payload[12] + NET cmp_payload[12] + DIRECTION INPUT + USE SIGNAL + LAYER M5 ( -12 0 ) ( 12 200 ) + PLACED ( 23976 0 ) N ;
- cmp_payload[13] + NET cmp_payload[13] + DIRECTION INPUT + USE SIGNAL + LAYER M5 ( -12 0 ) ( 12 200 ) + PLACED ( 24120 0 ) N ;
- cmp_payload[14] + NET cmp_payload[14] + DIRECTION INPUT + USE SIGNAL + LAYER M5 ( -12 0 ) ( 12 200 ) + PLACED ( 24264 0 ) N ;
- cmp_payload[15] + NET cmp_payload[15] + DIRECTION INPUT + USE SIGNAL + LAYER M5 ( -12 0 ) ( 12 200 ) + PLACED ( 24408 0 ) N ;
- cmp_payload[16] + NET cmp_payload[16] + DIRECTION INPUT + USE SIGNAL + LAYER M5 ( -12 0 ) ( 12 200 ) + PLACED ( 24552 0 ) N ;
- cmp_payload[17] + NET cmp_payload[17] + DIRECTION INPUT + USE SIGNAL + LAYER M5 ( -12 0 ) ( 12 200 ) + PLACED ( 24696 0 ) N ;
- cmp_payload[18] + NET cmp_payload[18] + DIRECTION INPUT + USE SIGNAL + LAYER M5 ( -12 0 ) ( 12 200 ) + PLACED ( 24840 0 ) N ;
- cmp_payload[19] + NET cmp_payload[19] + DIRECTION INPUT + USE SIGNAL + LAYER M5 ( -12 0 ) ( 12 200 ) + PLACED ( 24984 0 ) N ;
- cmp_payload[20] + NET cmp_payload[20] + DIRECTION INPUT + USE SIGNAL + LAYER M5 ( -12 0 ) ( 12 200 ) + PLACED ( 25128 0 ) N ;
- cmp_payload[21] + NET cmp_payload[21] + DIRECTION INPUT + USE SIGNAL + LAYER M5 ( -12 0 ) ( 12 200 ) + PLACED ( 25272 0 ) N ;
- cmp_payload[22] + NET cmp_payload[22] + DIRECTION INPUT + USE SIGNAL + LAYER M5 ( -12 0 ) ( 12 200 ) + PLACED ( 25416 0 ) N ;
- cmp_payload[23] + NET cmp_payload[23] + DIRECTION INPUT + USE SIGNAL + LAYER M5 ( -12 0 ) ( 12 200 ) + PLACED ( 25560 0 ) N ;
- cmp_payload[24] + NET cmp_payload[24] + DIRECTION INPUT + USE SIGNAL + LAYER M5 ( -12 0 ) ( 12 200 ) + PLACED ( 25704 0 ) N ;
- cmp_payload[25] + NET cmp_payload[25] + DIRECTION INPUT + USE SIGNAL + LAYER M5 ( -12 0 ) ( 12 200 ) + PLACED ( 25848 0 ) N ;
- cmp_payload[26] + NET cmp_payload[26] + DIRECTION INPUT + USE SIGNAL + LAYER M5 ( -12 0 ) ( 12 200 ) + PLACED ( 25992 0 ) N ;
- cmp_payload[27] + NET cmp_payload[27] + DIRECTION INPUT + USE SIGNAL + LAYER M5 ( -12 0 ) ( 12 200 ) + PLACED ( 26136 0 ) N ;
- cmp_credit + NET cmp_credit + DIRECTION OUTPUT + USE SIGNAL + LAYER M5 ( -12 0 ) ( 12 200 ) + PLACED ( 26280 0 ) N ;
- ready + NET ready + DIRECTION OUTPUT + USE SIGNAL + LAYER M5 ( -12 0 ) ( 12 200 ) + PLACED ( 26424 0 ) N ;
END PINS
NETS 177 ;
- clk ( PIN clk ) ;
- rst_n ( PIN rst_n ) ;
- scan_en ( PIN scan_en ) ;
- scan_in[0] ( PIN scan_in[0] ) ;
- scan_in[1] ( PIN scan_in[1] ) ;
- scan_out[0] ( PIN scan_out[0] ) ;
- scan_out[1] ( PIN scan_out[1] ) ;
- req_valid ( PIN req_valid ) ;
- req_payload[0] ( PIN req_payload[0] ) ;
- req_payload[1] ( PIN req_payload[1] ) ;
- req_payload[2] ( PIN req_payload[2] ) ;
- req_payload[3] ( PIN req_payload[3] ) ;
- req_payload[4] ( PIN req_payload[4] ) ;
- req_payload[5] ( PIN req_payload[5] ) ;
- req_payload[6] ( PIN req_payload[6] ) ;
- req_payload[7] ( PIN req_payload[7] ) ;
- req_payload[8] ( PIN req_payload[8] ) ;
- req_payload[9] ( PIN req_payload[9] ) ;
- req_payload[10] ( PIN req_payload[10] ) ;
- req_payload[11] ( PIN req_payload[11] ) ;
- req_payload[12] ( PIN req_payload[12] ) ;
- req_payload[13] ( PIN req_payload[13] ) ;
- req_payload[14] ( PIN req_payload[14] ) ;
- req_payload[15] ( PIN req_payload[15] ) ;
- req_payload[16] ( PIN req_payload[16] ) ;
- req_payload[17] ( PIN req_payload[17] ) ;
- req_payload[18] ( PIN req_payload[18] ) ;
- req_payload[19] ( PIN req_payload[19] ) ;
- req_payload[20] ( PIN req_payload[20] ) ;
- req_payload[21] ( PIN req_payload[21] ) ;
- req_payload[22] ( PIN req_payload[22] ) ;
- req_payload[23] ( PIN req_payload[23] ) ;
- req_payload[24] ( PIN req_payload[24] ) ;
- req_payload[25] ( PIN req_payload[25] ) ;
- req_payload[26] ( PIN req_payload[26] ) ;
- req_payload[27] ( PIN req_payload[27] ) ;
- req_payload[28] ( PIN req_payload[28] ) ;
- req_payload[29] ( PIN req_payload[29] ) ;
- req_payload[30] ( PIN req_payload[30] ) ;
- req_payload[31] ( PIN req_payload[31] ) ;
- req_payload[32] ( PIN req_payload[32] ) ;
- req_payload[33] ( PIN req_payload[33] ) ;
- req_payload[34] ( PIN req_payload[34] ) ;
- req_payload[35] ( PIN req_payload[35] ) ;
- req_payload[36] ( PIN req_payload[36] ) ;
- req_payload[37] ( PIN req_payload[37] ) ;
- req_payload[38] ( PIN req_payload[38] ) ;
- req_payload[39] ( PIN req_payload[39] ) ;
- req_payload[40] ( PIN req_payload[40] ) ;
- req_credit ( PIN req_credit ) ;
- resp_valid ( PIN resp_valid ) ;
- resp_payload[0] ( PIN resp_payload[0] ) ;
- resp_payload[1] ( PIN resp_payload[1] ) ;
- resp_payload[2] ( PIN resp_payload[2] ) ;
- resp_payload[3] ( PIN resp_payload[3] ) ;
- resp_payload[4] ( PIN resp_payload[4] ) ;
- resp_payload[5] ( PIN resp_payload[5] ) ;
- resp_payload[6] ( PIN resp_payload[6] ) ;
- resp_payload[7] ( PIN resp_payload[7] ) ;
- resp_payload[8] ( PIN resp_payload[8] ) ;
- resp_payload[9] ( PIN resp_payload[9] ) ;
- resp_payload[10] ( PIN resp_payload[10] ) ;
- resp_payload[11] ( PIN resp_payload[11] ) ;
- resp_payload[12] ( PIN resp_payload[12] ) ;
- resp_payload[13] ( PIN resp_payload[13] ) ;
- resp_payload[14] ( PIN resp_payload[14] ) ;
- resp_payload[15] ( PIN resp_payload[15] ) ;
- resp_payload[16] ( PIN resp_payload[16] ) ;
- resp_credit ( PIN resp_credit ) ;
- msg_valid ( PIN msg_valid ) ;
- msg_payload[0] ( PIN msg_payload[0] ) ;
- msg_payload[1] ( PIN msg_payload[1] ) ;
- msg_payload[2] ( PIN msg_payload[2] ) ;
- msg_payload[3] ( PIN msg_payload[3] ) ;
- msg_payload[4] ( PIN msg_payload[4] ) ;
- msg_payload[5] ( PIN msg_payload[5] ) ;
- msg_payload[6] ( PIN msg_payload[6] ) ;
- msg_payload[7] ( PIN msg_payload[7] ) ;
- msg_payload[8] ( PIN msg_payload[8] ) ;
- msg_payload[9] ( PIN msg_payload[9] ) ;
- msg_payload[10] ( PIN msg_payload[10] ) ;
- msg_payload[11] ( PIN msg_payload[11] ) ;
- msg_payload[12] ( PIN msg_payload[12] ) ;
- msg_payload[13] ( PIN msg_payload[13] ) ;
- msg_payload[14] ( PIN msg_payload[14] ) ;
- msg_payload[15] ( PIN msg_payload[15] ) ;
- msg_payload[16] ( PIN msg_payload[16] ) ;
- msg_payload[17] ( PIN msg_payload[17] ) ;
- msg_payload[18] ( PIN msg_payload[18] ) ;
- msg_payload[19] ( PIN msg_payload[19] ) ;
- msg_payload[20] ( PIN msg_payload[20] ) ;
- msg_payload[21] ( PIN msg_payload[21] ) ;
- msg_payload[22] ( PIN msg_payload[22] ) ;
- msg_payload[23] ( PIN msg_payload[23] ) ;
- msg_payload[24] ( PIN msg_payload[24] ) ;
- msg_payload[25] ( PIN msg_payload[25] ) ;
- msg_payload[26] ( PIN msg_payload[26] ) ;
- msg_payload[27] ( PIN msg_payload[27] ) ;
- msg_payload[28] ( PIN msg_payload[28] ) ;
- msg_payload[29] ( PIN msg_payload[29] ) ;
- msg_payload[30] ( PIN msg_payload[30] ) ;
- msg_payload[31] ( PIN msg_payload[31] ) ;
- msg_payload[32] ( PIN msg_payload[32] ) ;
- msg_payload[33] ( PIN msg_payload[33] ) ;
- msg_payload[34] ( PIN msg_payload[34] ) ;
- msg_payload[35] ( PIN msg_payload[35] ) ;
- msg_payload[36] ( PIN msg_payload[36] ) ;
- msg_payload[37] ( PIN msg_payload[37] ) ;
- msg_payload[38] ( PIN msg_payload[38] ) ;
- msg_payload[39] ( PIN msg_payload[39] ) ;
- msg_payload[40] ( PIN msg_payload[40] ) ;
- msg_payload[41] ( PIN msg_payload[41] ) ;
- msg_payload[42] ( PIN msg_payload[42] ) ;
- msg_payload[43] ( PIN msg_payload[43] ) ;
- msg_payload[44] ( PIN msg_payload[44] ) ;
- msg_payload[45] ( PIN msg_payload[45] ) ;
- msg_payload[46] ( PIN msg_payload[46] ) ;
- msg_payload[47] ( PIN msg_payload[47] ) ;
- msg_payload[48] ( PIN msg_payload[48] ) ;
- msg_payload[49] ( PIN msg_payload[49] ) ;
- msg_payload[50] ( PIN msg_payload[50] ) ;
- msg_payload[51] ( PIN msg_payload[51] ) ;
- msg_payload[52] ( PIN msg_payload[52] ) ;
- msg_payload[53] ( PIN msg_payload[53] ) ;
- msg_payload[54] ( PIN msg_payload[54] ) ;
- msg_payload[55] ( PIN msg_payload[55] ) ;
- msg_payload[56] ( PIN msg_payload[56] ) ;
- msg_payload[57] ( PIN msg_payload[57] ) ;
- msg_payload[58] ( PIN msg_payload[58] ) ;
- msg_payload[59] ( PIN msg_payload[59] ) ;
- msg_payload[60] ( PIN msg_payload[60] ) ;
- msg_payload[61] ( PIN msg_payload[61] ) ;
- msg_payload[62] ( PIN msg_payload[62] ) ;
- msg_payload[63] ( PIN msg_payload[63] ) ;
- msg_payload[64] ( PIN msg_payload[64] ) ;
- msg_payload[65] ( PIN msg_payload[65] ) ;
- msg_payload[66] ( PIN msg_payload[66] ) ;
- msg_payload[67] ( PIN msg_payload[67] ) ;
- msg_payload[68] ( PIN msg_payload[68] ) ;
- msg_payload[69] ( PIN msg_payload[69] ) ;
- msg_payload[70] ( PIN msg_payload[70] ) ;
- msg_payload[71] ( PIN msg_payload[71] ) ;
- msg_payload[72] ( PIN msg_payload[72] ) ;
- msg_payload[73] ( PIN msg_payload[73] ) ;
- msg_payload[74] ( PIN msg_payload[74] ) ;
- snoop_credit ( PIN snoop_credit ) ;
- cmp_valid ( PIN cmp_valid ) ;
- cmp_payload[0] ( PIN cmp_payload[0] ) ;
- cmp_payload[1] ( PIN cmp_payload[1] ) ;
- cmp_payload[2] ( PIN cmp_payload[2] ) ;
- cmp_payload[3] ( PIN cmp_payload[3] ) ;
- cmp_payload[4] ( PIN cmp_payload[4] ) ;
- cmp_payload[5] ( PIN cmp_payload[5] ) ;
- cmp_payload[6] ( PIN cmp_payload[6] ) ;
- cmp_payload[7] ( PIN cmp_payload[7] ) ;
- cmp_payload[8] ( PIN cmp_payload[8] ) ;
- cmp_payload[9] ( PIN cmp_payload[9] ) ;
- cmp_payload[10] ( PIN cmp_payload[10] ) ;
- cmp_payload[11] ( PIN cmp_payload[11] ) ;
- cmp_payload[12] ( PIN cmp_payload[12] ) ;
- cmp_payload[13] ( PIN cmp_payload[13] ) ;
- cmp_payload[14] ( PIN cmp_payload[14] ) ;
- cmp_payload[15] ( PIN cmp_payload[15] ) ;
- cmp_payload[16] ( PIN cmp_payload[16] ) ;
- cmp_payload[17] ( PIN cmp_payload[17] ) ;
- cmp_payload[18] ( PIN cmp_payload[18] ) ;
- cmp_payload[19] ( PIN cmp_payload[19] ) ;
- cmp_payload[20] ( PIN cmp_payload[20] ) ;
- cmp_payload[21] ( PIN cmp_payload[21] ) ;
- cmp_payload[22] ( PIN cmp_payload[22] ) ;
- cmp_payload[23] ( PIN cmp_payload[23] ) ;
- cmp_payload[24] ( PIN cmp_payload[24] ) ;
- cmp_payload[25] ( PIN cmp_payload[25] ) ;
- cmp_payload[26] ( PIN cmp_payload[26] ) ;
- cmp_payload[27] ( PIN cmp_payload[27] ) ;
- cmp_credit ( PIN cmp_credit ) ;
- ready ( PIN ready ) ;
END NETS
END DESIGN
