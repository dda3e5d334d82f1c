# Hand-made test input for checks/m7_tracks.py, not a layout: two banks and the front end placed as in the
# two-column floorplan at a smaller scale, with the channel below u_fe filled past the 90% limit
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN dfu_top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 60000 54000 ) ;
COMPONENTS 3 ;
    - u_bank0 dfu_bank + FIXED ( 2000 8000 ) N ;
    - u_bank1 dfu_bank + FIXED ( 32800 8000 ) FN ;
    - u_fe dfu_fe + FIXED ( 2000 37160 ) N ;
END COMPONENTS
SPECIALNETS 2 ;
    - VDD ( * VDD ) + USE POWER
      + ROUTED M7 544 + SHAPE STRIPE ( 6000 1000 ) ( * 53000 )
      NEW M7 544 + SHAPE STRIPE ( 20000 1000 ) ( * 53000 )
      NEW M7 544 + SHAPE STRIPE ( 38000 1000 ) ( * 53000 )
      NEW M7 544 + SHAPE STRIPE ( 52000 1000 ) ( * 53000 )
      NEW M6 288 + SHAPE STRIPE ( 0 36620 ) ( 60000 36620 ) ;
    - VSS ( * VSS ) + USE GROUND
      + ROUTED M7 544 + SHAPE STRIPE ( 13000 1000 ) ( * 53000 )
      NEW M7 544 + SHAPE STRIPE ( 45000 1000 ) ( * 53000 )
      NEW M6 288 + SHAPE STRIPE ( 0 4000 ) ( 60000 4000 ) ;
END SPECIALNETS
NETS 67 ;
    - rsp_data[0] ( u_bank1 rsp_data[0] ) ( u_fe rsp_data[0] ) + USE SIGNAL
      + ROUTED M4 ( 26400 36108 ) ( 33600 * ) ;
    - rsp_data[1] ( u_bank1 rsp_data[1] ) ( u_fe rsp_data[1] ) + USE SIGNAL
      + ROUTED M4 ( 26400 36156 ) ( 33600 * ) ;
    - rsp_data[2] ( u_bank1 rsp_data[2] ) ( u_fe rsp_data[2] ) + USE SIGNAL
      + ROUTED M4 ( 26400 36204 ) ( 33600 * ) ;
    - rsp_data[3] ( u_bank1 rsp_data[3] ) ( u_fe rsp_data[3] ) + USE SIGNAL
      + ROUTED M4 ( 26400 36252 ) ( 33600 * ) ;
    - rsp_data[4] ( u_bank1 rsp_data[4] ) ( u_fe rsp_data[4] ) + USE SIGNAL
      + ROUTED M4 ( 26400 36300 ) ( 33600 * ) ;
    - rsp_data[5] ( u_bank1 rsp_data[5] ) ( u_fe rsp_data[5] ) + USE SIGNAL
      + ROUTED M4 ( 26400 36348 ) ( 33600 * ) ;
    - rsp_data[6] ( u_bank1 rsp_data[6] ) ( u_fe rsp_data[6] ) + USE SIGNAL
      + ROUTED M4 ( 26400 36396 ) ( 33600 * ) ;
    - rsp_data[7] ( u_bank1 rsp_data[7] ) ( u_fe rsp_data[7] ) + USE SIGNAL
      + ROUTED M4 ( 26400 36444 ) ( 33600 * ) ;
    - rsp_data[8] ( u_bank1 rsp_data[8] ) ( u_fe rsp_data[8] ) + USE SIGNAL
      + ROUTED M4 ( 26400 36492 ) ( 33600 * ) ;
    - rsp_data[9] ( u_bank1 rsp_data[9] ) ( u_fe rsp_data[9] ) + USE SIGNAL
      + ROUTED M4 ( 26400 36540 ) ( 33600 * ) ;
    - rsp_data[10] ( u_bank1 rsp_data[10] ) ( u_fe rsp_data[10] ) + USE SIGNAL
      + ROUTED M4 ( 26400 36588 ) ( 33600 * ) ;
    - rsp_data[11] ( u_bank1 rsp_data[11] ) ( u_fe rsp_data[11] ) + USE SIGNAL
      + ROUTED M4 ( 26400 36636 ) ( 33600 * ) ;
    - rsp_data[12] ( u_bank1 rsp_data[12] ) ( u_fe rsp_data[12] ) + USE SIGNAL
      + ROUTED M4 ( 26400 36684 ) ( 33600 * ) ;
    - rsp_data[13] ( u_bank1 rsp_data[13] ) ( u_fe rsp_data[13] ) + USE SIGNAL
      + ROUTED M4 ( 26400 36732 ) ( 33600 * ) ;
    - rsp_data[14] ( u_bank1 rsp_data[14] ) ( u_fe rsp_data[14] ) + USE SIGNAL
      + ROUTED M4 ( 26400 36780 ) ( 33600 * ) ;
    - rsp_data[15] ( u_bank1 rsp_data[15] ) ( u_fe rsp_data[15] ) + USE SIGNAL
      + ROUTED M4 ( 26400 36828 ) ( 33600 * ) ;
    - rsp_data[16] ( u_bank1 rsp_data[16] ) ( u_fe rsp_data[16] ) + USE SIGNAL
      + ROUTED M4 ( 26400 36876 ) ( 33600 * ) ;
    - rsp_data[17] ( u_bank1 rsp_data[17] ) ( u_fe rsp_data[17] ) + USE SIGNAL
      + ROUTED M4 ( 26400 36924 ) ( 33600 * ) ;
    - rsp_data[18] ( u_bank1 rsp_data[18] ) ( u_fe rsp_data[18] ) + USE SIGNAL
      + ROUTED M4 ( 26400 36972 ) ( 33600 * ) ;
    - rsp_data[19] ( u_bank1 rsp_data[19] ) ( u_fe rsp_data[19] ) + USE SIGNAL
      + ROUTED M4 ( 26400 37020 ) ( 33600 * ) ;
    - rsp_data[20] ( u_bank1 rsp_data[20] ) ( u_fe rsp_data[20] ) + USE SIGNAL
      + ROUTED M4 ( 26400 37068 ) ( 33600 * ) ;
    - rsp_data[21] ( u_bank1 rsp_data[21] ) ( u_fe rsp_data[21] ) + USE SIGNAL
      + ROUTED M4 ( 26400 37116 ) ( 33600 * ) ;
    - rsp_data[22] ( u_bank1 rsp_data[22] ) ( u_fe rsp_data[22] ) + USE SIGNAL
      + ROUTED M6 ( 26400 36112 ) ( 33600 * ) ;
    - rsp_data[23] ( u_bank1 rsp_data[23] ) ( u_fe rsp_data[23] ) + USE SIGNAL
      + ROUTED M6 ( 26400 36176 ) ( 33600 * ) ;
    - rsp_data[24] ( u_bank1 rsp_data[24] ) ( u_fe rsp_data[24] ) + USE SIGNAL
      + ROUTED M6 ( 26400 36240 ) ( 33600 * ) ;
    - rsp_data[25] ( u_bank1 rsp_data[25] ) ( u_fe rsp_data[25] ) + USE SIGNAL
      + ROUTED M6 ( 26400 36304 ) ( 33600 * ) ;
    - rsp_data[26] ( u_bank1 rsp_data[26] ) ( u_fe rsp_data[26] ) + USE SIGNAL
      + ROUTED M6 ( 26400 36368 ) ( 33600 * ) ;
    - rsp_data[27] ( u_bank1 rsp_data[27] ) ( u_fe rsp_data[27] ) + USE SIGNAL
      + ROUTED M6 ( 26400 36432 ) ( 33600 * ) ;
    - rsp_data[28] ( u_bank1 rsp_data[28] ) ( u_fe rsp_data[28] ) + USE SIGNAL
      + ROUTED M6 ( 26400 36816 ) ( 33600 * ) ;
    - rsp_data[29] ( u_bank1 rsp_data[29] ) ( u_fe rsp_data[29] ) + USE SIGNAL
      + ROUTED M6 ( 26400 36880 ) ( 33600 * ) ;
    - rsp_data[30] ( u_bank1 rsp_data[30] ) ( u_fe rsp_data[30] ) + USE SIGNAL
      + ROUTED M6 ( 26400 36944 ) ( 33600 * ) ;
    - rsp_data[31] ( u_bank1 rsp_data[31] ) ( u_fe rsp_data[31] ) + USE SIGNAL
      + ROUTED M6 ( 26400 37008 ) ( 33600 * ) ;
    - rsp_data[32] ( u_bank1 rsp_data[32] ) ( u_fe rsp_data[32] ) + USE SIGNAL
      + ROUTED M6 ( 26400 37072 ) ( 33600 * ) ;
    - rsp_data[33] ( u_bank1 rsp_data[33] ) ( u_fe rsp_data[33] ) + USE SIGNAL
      + ROUTED M6 ( 26400 37136 ) ( 33600 * ) ;
    - rsp_data[34] ( u_bank1 rsp_data[34] ) ( u_fe rsp_data[34] ) + USE SIGNAL
      + ROUTED M2 ( 26400 36081 ) ( 33600 * ) ;
    - rsp_data[35] ( u_bank1 rsp_data[35] ) ( u_fe rsp_data[35] ) + USE SIGNAL
      + ROUTED M2 ( 26400 36117 ) ( 33600 * ) ;
    - rsp_data[36] ( u_bank1 rsp_data[36] ) ( u_fe rsp_data[36] ) + USE SIGNAL
      + ROUTED M2 ( 26400 36153 ) ( 33600 * ) ;
    - rsp_data[37] ( u_bank1 rsp_data[37] ) ( u_fe rsp_data[37] ) + USE SIGNAL
      + ROUTED M2 ( 26400 36189 ) ( 33600 * ) ;
    - rsp_data[38] ( u_bank1 rsp_data[38] ) ( u_fe rsp_data[38] ) + USE SIGNAL
      + ROUTED M2 ( 26400 36225 ) ( 33600 * ) ;
    - rsp_data[39] ( u_bank1 rsp_data[39] ) ( u_fe rsp_data[39] ) + USE SIGNAL
      + ROUTED M2 ( 26400 36261 ) ( 33600 * ) ;
    - rsp_data[40] ( u_bank1 rsp_data[40] ) ( u_fe rsp_data[40] ) + USE SIGNAL
      + ROUTED M2 ( 26400 36297 ) ( 33600 * ) ;
    - rsp_data[41] ( u_bank1 rsp_data[41] ) ( u_fe rsp_data[41] ) + USE SIGNAL
      + ROUTED M2 ( 26400 36333 ) ( 33600 * ) ;
    - rsp_data[42] ( u_bank1 rsp_data[42] ) ( u_fe rsp_data[42] ) + USE SIGNAL
      + ROUTED M2 ( 26400 36369 ) ( 33600 * ) ;
    - rsp_data[43] ( u_bank1 rsp_data[43] ) ( u_fe rsp_data[43] ) + USE SIGNAL
      + ROUTED M2 ( 26400 36405 ) ( 33600 * ) ;
    - rsp_data[44] ( u_bank1 rsp_data[44] ) ( u_fe rsp_data[44] ) + USE SIGNAL
      + ROUTED M2 ( 26400 36441 ) ( 33600 * ) ;
    - rsp_data[45] ( u_bank1 rsp_data[45] ) ( u_fe rsp_data[45] ) + USE SIGNAL
      + ROUTED M2 ( 26400 36477 ) ( 33600 * ) ;
    - rsp_data[46] ( u_bank1 rsp_data[46] ) ( u_fe rsp_data[46] ) + USE SIGNAL
      + ROUTED M2 ( 26400 36513 ) ( 33600 * ) ;
    - rsp_data[47] ( u_bank1 rsp_data[47] ) ( u_fe rsp_data[47] ) + USE SIGNAL
      + ROUTED M2 ( 26400 36549 ) ( 33600 * ) ;
    - rsp_data[48] ( u_bank1 rsp_data[48] ) ( u_fe rsp_data[48] ) + USE SIGNAL
      + ROUTED M2 ( 26400 36585 ) ( 33600 * ) ;
    - rsp_data[49] ( u_bank1 rsp_data[49] ) ( u_fe rsp_data[49] ) + USE SIGNAL
      + ROUTED M2 ( 26400 36621 ) ( 33600 * ) ;
    - rsp_data[50] ( u_bank1 rsp_data[50] ) ( u_fe rsp_data[50] ) + USE SIGNAL
      + ROUTED M2 ( 26400 36657 ) ( 33600 * ) ;
    - rsp_data[51] ( u_bank1 rsp_data[51] ) ( u_fe rsp_data[51] ) + USE SIGNAL
      + ROUTED M2 ( 26400 36693 ) ( 33600 * ) ;
    - rsp_data[52] ( u_bank1 rsp_data[52] ) ( u_fe rsp_data[52] ) + USE SIGNAL
      + ROUTED M2 ( 26400 36729 ) ( 33600 * ) ;
    - rsp_data[53] ( u_bank1 rsp_data[53] ) ( u_fe rsp_data[53] ) + USE SIGNAL
      + ROUTED M2 ( 26400 36765 ) ( 33600 * ) ;
    - rsp_data[54] ( u_bank1 rsp_data[54] ) ( u_fe rsp_data[54] ) + USE SIGNAL
      + ROUTED M2 ( 26400 36801 ) ( 33600 * ) ;
    - rsp_data[55] ( u_bank1 rsp_data[55] ) ( u_fe rsp_data[55] ) + USE SIGNAL
      + ROUTED M2 ( 26400 36837 ) ( 33600 * ) ;
    - rsp_data[56] ( u_bank1 rsp_data[56] ) ( u_fe rsp_data[56] ) + USE SIGNAL
      + ROUTED M2 ( 26400 36873 ) ( 33600 * ) ;
    - rsp_data[57] ( u_bank1 rsp_data[57] ) ( u_fe rsp_data[57] ) + USE SIGNAL
      + ROUTED M2 ( 26400 36909 ) ( 33600 * ) ;
    - rsp_data[58] ( u_bank1 rsp_data[58] ) ( u_fe rsp_data[58] ) + USE SIGNAL
      + ROUTED M2 ( 26400 36945 ) ( 33600 * ) ;
    - rsp_data[59] ( u_bank1 rsp_data[59] ) ( u_fe rsp_data[59] ) + USE SIGNAL
      + ROUTED M2 ( 26400 36981 ) ( 33600 * ) ;
    - fill_data[60] ( PIN fill_data[60] ) ( u_bank0 fill_data[60] ) + USE SIGNAL
      + ROUTED M7 ( 9008 2000 ) ( * 30000 )
      NEW M6 ( 4000 2000 ) ( 9008 * )
      NEW M6 ( 9008 2000 ) M6_M7 ;
    - fill_data[61] ( PIN fill_data[61] ) ( u_bank0 fill_data[61] ) + USE SIGNAL
      + ROUTED M7 ( 9072 2000 ) ( * 30000 )
      NEW M6 ( 4000 2000 ) ( 9072 * )
      NEW M6 ( 9072 2000 ) M6_M7 ;
    - fill_data[62] ( PIN fill_data[62] ) ( u_bank1 fill_data[62] ) + USE SIGNAL
      + ROUTED M7 ( 40016 2000 ) ( * 30000 )
      NEW M6 ( 4000 2000 ) ( 40016 * )
      NEW M6 ( 40016 2000 ) M6_M7 ;
    - fill_data[63] ( PIN fill_data[63] ) ( u_bank1 fill_data[63] ) + USE SIGNAL
      + ROUTED M7 ( 40080 2000 ) ( * 30000 )
      NEW M6 ( 4000 2000 ) ( 40080 * )
      NEW M6 ( 40080 2000 ) M6_M7 ;
    - fill_data[64] ( PIN fill_data[64] ) ( u_bank1 fill_data[64] ) + USE SIGNAL
      + ROUTED M7 ( 40144 2000 ) ( * 30000 )
      NEW M6 ( 4000 2000 ) ( 40144 * )
      NEW M6 ( 40144 2000 ) M6_M7 ;
    - clk ( PIN clk ) ( u_bank0 clk ) ( u_bank1 clk ) ( u_fe clk ) + USE CLOCK
      + ROUTED M4 ( 30000 6012 ) ( 33600 * )
      NEW M4 ( 26400 6012 ) ( 30000 * )
      NEW M5 ( 30000 6012 ) ( * 37160 )
      NEW M4 ( 30000 6012 ) RECT ( -24 -16 24 16 ) ;
    - scan_in ( PIN scan_in ) ( u_bank0 scan_in ) + USE SIGNAL
      + ROUTED M7 ( 14016 2000 ) ( * 30000 )
      NEW M2 ( 24000 52305 ) ( 31000 * ) ;
END NETS
END DESIGN
