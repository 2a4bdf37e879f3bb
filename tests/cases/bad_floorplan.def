VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN pca_cluster ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 48000 46000 ) ;

ROW ROW_0 asap7sc7p5t 2160 2160 FS DO 807 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 2160 43200 N DO 807 BY 1 STEP 54 0 ;

COMPONENTS 6 ;
- u_turned fakeram_256x64 + FIXED ( 2160 2160 ) W ;
- u_buffer fakeram7_128x64 + FIXED ( 26000 20000 ) N ;
- u_crowded BUFx2_ASAP7_75t_L + PLACED ( 25500 30000 ) N ;
- u_first SDFHx1_ASAP7_75t_L + PLACED ( 10000 25000 ) N ;
- u_second SDFHx1_ASAP7_75t_L + PLACED ( 12000 25000 ) N ;
- u_spare BUFx2_ASAP7_75t_L + PLACED ( 14000 25000 ) N ;
END COMPONENTS

PINS 6 ;
- clk + NET clk + DIRECTION INPUT + USE SIGNAL
  + PORT + LAYER M5 ( -12 0 ) ( 12 200 ) + PLACED ( 10000 46000 ) S ;
- scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
  + PORT + LAYER M5 ( -12 0 ) ( 12 200 ) + PLACED ( 12000 46000 ) S ;
- scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
  + PORT + LAYER M5 ( -12 0 ) ( 12 200 ) + PLACED ( 14000 46000 ) S ;
- scan_out[1] + NET scan_out[1] + DIRECTION OUTPUT + USE SIGNAL
  + PORT + LAYER M5 ( -12 0 ) ( 12 200 ) + PLACED ( 20000 0 ) N ;
- status_idle + NET status_idle + DIRECTION OUTPUT + USE SIGNAL
  + PORT + LAYER M7 ( -16 0 ) ( 16 200 ) + PLACED ( 30000 46000 ) S ;
- work_valid + NET work_valid + DIRECTION INPUT + USE SIGNAL
  + PORT + LAYER M5 ( -12 0 ) ( 12 200 ) + PLACED ( 32000 46000 ) S ;
END PINS

NETS 6 ;
- clk ( PIN clk ) ( u_first CLK ) ( u_second CLK ) + USE SIGNAL ;
- scan_in[0] ( PIN scan_in[0] ) ( u_first SI ) + USE SIGNAL ;
- first_q ( u_first QN ) ( u_second SI ) ( u_crowded A ) + USE SIGNAL ;
- scan_out[1] ( u_second QN ) ( PIN scan_out[1] ) + USE SIGNAL ;
- status_idle ( u_crowded Y ) ( PIN status_idle ) + USE SIGNAL ;
- work_valid ( PIN work_valid ) ( u_spare A ) + USE SIGNAL ;
END NETS

END DESIGN
