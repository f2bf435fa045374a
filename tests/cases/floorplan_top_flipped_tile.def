VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN lrn_top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 439452 177660 ) ;
ROW ROW_0 asap7sc7p5t 150012 86940 N DO 1000 BY 1 STEP 54 0 ;
COMPONENTS 18 ;
    - u_tile0 lrn_tile + FIXED ( 19872 4320 ) N ;
    - u_tile1 lrn_tile + FIXED ( 119664 4320 ) N ;
    - u_tile2 lrn_tile + FIXED ( 219456 4320 ) N ;
    - u_tile3 lrn_tile + FIXED ( 319248 4320 ) N ;
    - u_tile4 lrn_tile + FIXED ( 19872 114750 ) FS ;
    - u_tile5 lrn_tile + FIXED ( 119664 114750 ) N ;
    - u_tile6 lrn_tile + FIXED ( 219456 114750 ) FS ;
    - u_tile7 lrn_tile + FIXED ( 319248 114750 ) FS ;
    - u_core_clk.u_merge OR2x2_ASAP7_75t_R + FIXED ( 150012 86940 ) N ;
    - u_apb_clk.u_merge OR2x2_ASAP7_75t_R + FIXED ( 150660 86940 ) N ;
    - u_col0.merge_data\[0\]$_DFF_P_ SDFHx1_ASAP7_75t_R + PLACED ( 152000 86940 ) N ;
    - u_col0.merge_data\[1\]$_DFF_P_ SDFHx1_ASAP7_75t_R + PLACED ( 153404 86940 ) N ;
    - u_col0.merge_data\[2\]$_DFF_P_ SDFHx1_ASAP7_75t_R + PLACED ( 154808 86940 ) N ;
    - u_col0.merge_data\[3\]$_DFF_P_ SDFHx1_ASAP7_75t_R + PLACED ( 156212 86940 ) N ;
    - u_col0.merge_data\[4\]$_DFF_P_ SDFHx1_ASAP7_75t_R + PLACED ( 157616 86940 ) N ;
    - u_col0.merge_data\[5\]$_DFF_P_ SDFHx1_ASAP7_75t_R + PLACED ( 159020 86940 ) N ;
    - u_col0.merge_data\[6\]$_DFF_P_ SDFHx1_ASAP7_75t_R + PLACED ( 160424 86940 ) N ;
    - u_regs.ctrl_enable$_DFF_P_ SDFHx1_ASAP7_75t_R + PLACED ( 161828 86940 ) N ;
END COMPONENTS
PINS 7 ;
    - bank0_valid + NET bank0_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -40 ) ( 12 40 )
        + PLACED ( 20412 40 ) N ;
    - bank4_valid + NET bank4_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -40 ) ( 12 40 )
        + PLACED ( 20412 177620 ) N ;
    - ld_valid + NET ld_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -40 ) ( 12 40 )
        + PLACED ( 439412 80000 ) N ;
    - apb_psel + NET apb_psel + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -40 ) ( 12 40 )
        + PLACED ( 40 30000 ) N ;
    - core_clk + NET core_clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -40 ) ( 12 40 )
        + PLACED ( 40 88020 ) N ;
    - scan_clk + NET scan_clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -40 ) ( 12 40 )
        + PLACED ( 40 88404 ) N ;
    - rst_n + NET rst_n + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -40 ) ( 12 40 )
        + PLACED ( 40 87636 ) N ;
END PINS
NETS 2 ;
    - core_clock ( u_core_clk.u_merge Y ) ( u_col0.merge_data\[0\]$_DFF_P_ CLK ) ( u_col0.merge_data\[1\]$_DFF_P_ CLK ) ( u_col0.merge_data\[2\]$_DFF_P_ CLK ) ( u_col0.merge_data\[3\]$_DFF_P_ CLK ) ( u_col0.merge_data\[4\]$_DFF_P_ CLK ) ( u_col0.merge_data\[5\]$_DFF_P_ CLK ) ( u_col0.merge_data\[6\]$_DFF_P_ CLK ) + USE SIGNAL ;
    - apb_clock ( u_apb_clk.u_merge Y ) ( u_regs.ctrl_enable$_DFF_P_ CLK ) + USE SIGNAL ;
END NETS
END DESIGN
