VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN cfg_tile ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 121824 81216 ) ;
PINS 24 ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL + LAYER M3 ( -9 -120 ) ( 9 120 ) + PLACED ( 2016 81096 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL + LAYER M3 ( -9 -120 ) ( 9 120 ) + PLACED ( 2124 81096 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL + LAYER M3 ( -9 -120 ) ( 9 120 ) + PLACED ( 2232 81096 ) N ;
    - pe_write_valid[0] + NET pe_write_valid[0] + DIRECTION INPUT + USE SIGNAL + LAYER M3 ( -9 -120 ) ( 9 120 ) + PLACED ( 12024 81096 ) N ;
    - pe_write_data[0] + NET pe_write_data[0] + DIRECTION INPUT + USE SIGNAL + LAYER M3 ( -9 -120 ) ( 9 120 ) + PLACED ( 12132 81096 ) N ;
    - pe_write_valid[1] + NET pe_write_valid[1] + DIRECTION INPUT + USE SIGNAL + LAYER M3 ( -9 -120 ) ( 9 120 ) + PLACED ( 25524 81096 ) N ;
    - pe_write_data[64] + NET pe_write_data[64] + DIRECTION INPUT + USE SIGNAL + LAYER M3 ( -9 -120 ) ( 9 120 ) + PLACED ( 25632 120 ) N ;
    - pe_write_valid[2] + NET pe_write_valid[2] + DIRECTION INPUT + USE SIGNAL + LAYER M3 ( -9 -120 ) ( 9 120 ) + PLACED ( 39024 81096 ) N ;
    - pe_write_data[128] + NET pe_write_data[128] + DIRECTION INPUT + USE SIGNAL + LAYER M3 ( -9 -120 ) ( 9 120 ) + PLACED ( 39132 81096 ) N ;
    - pe_write_valid[3] + NET pe_write_valid[3] + DIRECTION INPUT + USE SIGNAL + LAYER M3 ( -9 -120 ) ( 9 120 ) + PLACED ( 52524 81096 ) N ;
    - pe_write_data[192] + NET pe_write_data[192] + DIRECTION INPUT + USE SIGNAL + LAYER M3 ( -9 -120 ) ( 9 120 ) + PLACED ( 52632 81096 ) N ;
    - pe_write_valid[4] + NET pe_write_valid[4] + DIRECTION INPUT + USE SIGNAL + LAYER M3 ( -9 -120 ) ( 9 120 ) + PLACED ( 66024 81096 ) N ;
    - pe_write_data[256] + NET pe_write_data[256] + DIRECTION INPUT + USE SIGNAL + LAYER M3 ( -9 -120 ) ( 9 120 ) + PLACED ( 66132 81096 ) N ;
    - pe_write_valid[5] + NET pe_write_valid[5] + DIRECTION INPUT + USE SIGNAL + LAYER M3 ( -9 -120 ) ( 9 120 ) + PLACED ( 79524 81096 ) N ;
    - pe_write_data[320] + NET pe_write_data[320] + DIRECTION INPUT + USE SIGNAL + LAYER M3 ( -9 -120 ) ( 9 120 ) + PLACED ( 79632 81096 ) N ;
    - pe_write_valid[6] + NET pe_write_valid[6] + DIRECTION INPUT + USE SIGNAL + LAYER M3 ( -9 -120 ) ( 9 120 ) + PLACED ( 93024 81096 ) N ;
    - pe_write_data[384] + NET pe_write_data[384] + DIRECTION INPUT + USE SIGNAL + LAYER M3 ( -9 -120 ) ( 9 120 ) + PLACED ( 93132 81096 ) N ;
    - pe_write_valid[7] + NET pe_write_valid[7] + DIRECTION INPUT + USE SIGNAL + LAYER M3 ( -9 -120 ) ( 9 120 ) + PLACED ( 106524 81096 ) N ;
    - pe_write_data[448] + NET pe_write_data[448] + DIRECTION INPUT + USE SIGNAL + LAYER M3 ( -9 -120 ) ( 9 120 ) + PLACED ( 106632 81096 ) N ;
    - link_valid + NET link_valid + DIRECTION INPUT + USE SIGNAL + LAYER M3 ( -9 -120 ) ( 9 120 ) + PLACED ( 60804 120 ) N ;
    - clk + NET clk + DIRECTION INPUT + USE CLOCK + LAYER M3 ( -9 -120 ) ( 9 120 ) + PLACED ( 60912 120 ) N ;
    - rst_n + NET rst_n + DIRECTION INPUT + USE SIGNAL + LAYER M3 ( -9 -120 ) ( 9 120 ) + PLACED ( 61020 120 ) N ;
    - VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER + LAYER M6 ( -16 -144 ) ( 16 144 ) + FIXED ( 121808 81072 ) N ;
    - VSS + NET VSS + SPECIAL + DIRECTION INOUT + USE GROUND + LAYER M6 ( -16 -144 ) ( 16 144 ) + FIXED ( 121808 78372 ) N ;
END PINS
END DESIGN
