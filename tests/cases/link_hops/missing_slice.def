VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN wdec_top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 200000 60000 ) ;
ROW ROW_0 asap7sc7p5t 1000 20000 N DO 3000 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 1000 20270 FS DO 3000 BY 1 STEP 54 0 ;
COMPONENTS 13 ;
    - TAP_TAPCELL_ROW_0_0 TAPCELL_ASAP7_75t_R + SOURCE DIST + FIXED ( 1000 20000 ) N ;
    - u_stream_input.beat_data\[0\]$_DFFE_PP_ DFFHQNx1_ASAP7_75t_R + PLACED ( 10000 20000 ) N ;
    - u_stream_input.ready$_DFFE_PP_ DFFHQNx1_ASAP7_75t_R + PLACED ( 10000 20270 ) FS ;
    - u_link_0.u_fifo.entry_data\[0\]\[0\]$_DFFE_PP_ DFFHQNx1_ASAP7_75t_R + PLACED ( 30000 20000 ) N ;
    - u_link_0.u_fifo.room$_DFF_P_ DFFHQNx1_ASAP7_75t_R + PLACED ( 30000 20270 ) FS ;
    - u_link_0.u_station.lnk_data\[0\]$_DFFE_PP_ SDFHx1_ASAP7_75t_R + PLACED ( 60000 20000 ) N ;
    - u_link_0.u_station.lnk_valid$_DFFE_PP_ DFFHQNx1_ASAP7_75t_R + PLACED ( 60000 20270 ) FS ;
    - u_link_0.u_station.credit_return$_DFF_P_ DFFHQNx1_ASAP7_75t_R + PLACED ( 60000 20540 ) N ;
    - u_status.seen$_DFF_P_ DFFHQNx1_ASAP7_75t_R + PLACED ( 62000 20000 ) N ;
    - data_buffer BUFx2_ASAP7_75t_R + PLACED ( 20000 20000 ) N ;
    - room_inverter INVx1_ASAP7_75t_R + PLACED ( 20000 20270 ) FS ;
    - ready_buffer BUFx2_ASAP7_75t_R + PLACED ( 59000 20540 ) N ;
    - credit_gate AND2x2_ASAP7_75t_R + PLACED ( 59000 20810 ) FS ;
END COMPONENTS
PINS 3 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -100 ) ( 12 100 )
        + PLACED ( 0 30000 ) N ;
    - scan_enable + NET scan_enable + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -100 ) ( 12 100 )
        + PLACED ( 0 31000 ) N ;
    - s_axis_tready + NET ready_q + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -100 ) ( 12 100 )
        + PLACED ( 0 32000 ) N ;
END PINS
NETS 13 ;
    - clk ( PIN clk ) ( u_stream_input.beat_data\[0\]$_DFFE_PP_ CLK ) ( u_stream_input.ready$_DFFE_PP_ CLK )
      ( u_link_0.u_fifo.entry_data\[0\]\[0\]$_DFFE_PP_ CLK ) ( u_link_0.u_fifo.room$_DFF_P_ CLK )
      ( u_link_0.u_station.lnk_data\[0\]$_DFFE_PP_ CLK ) ( u_link_0.u_station.lnk_valid$_DFFE_PP_ CLK )
      ( u_link_0.u_station.credit_return$_DFF_P_ CLK ) ( u_status.seen$_DFF_P_ CLK ) + USE CLOCK ;
    - scan_enable ( PIN scan_enable ) ( u_link_0.u_station.lnk_data\[0\]$_DFFE_PP_ SE ) + USE SIGNAL ;
    - beat_data_q ( u_stream_input.beat_data\[0\]$_DFFE_PP_ QN ) ( data_buffer A )
      ( u_link_0.u_station.lnk_data\[0\]$_DFFE_PP_ SI ) + USE SIGNAL ;
    - write_data ( data_buffer Y ) ( u_link_0.u_fifo.entry_data\[0\]\[0\]$_DFFE_PP_ D ) + USE SIGNAL ;
    - room_q ( u_link_0.u_fifo.room$_DFF_P_ QN ) ( room_inverter A ) + USE SIGNAL ;
    - ready_next ( room_inverter Y ) ( u_stream_input.ready$_DFFE_PP_ D ) + USE SIGNAL ;
    - ready_q ( PIN s_axis_tready ) ( u_stream_input.ready$_DFFE_PP_ QN ) ( u_stream_input.beat_data\[0\]$_DFFE_PP_ D ) + USE SIGNAL ;
    - send_data ( u_link_0.u_fifo.entry_data\[0\]\[0\]$_DFFE_PP_ QN ) ( u_link_0.u_station.lnk_data\[0\]$_DFFE_PP_ D ) + USE SIGNAL ;
    - credit_q ( u_link_0.u_station.credit_return$_DFF_P_ QN ) ( u_link_0.u_fifo.room$_DFF_P_ D ) + USE SIGNAL ;
    - lnk_data_q ( u_link_0.u_station.lnk_data\[0\]$_DFFE_PP_ QN ) + USE SIGNAL ;
    - lnk_valid_q ( u_link_0.u_station.lnk_valid$_DFFE_PP_ QN ) ( credit_gate A )
      ( u_status.seen$_DFF_P_ D ) + USE SIGNAL ;
    - lnk_ready_buffered ( ready_buffer Y ) ( credit_gate B ) ( u_link_0.u_station.lnk_valid$_DFFE_PP_ D ) + USE SIGNAL ;
    - credit_next ( credit_gate Y ) ( u_link_0.u_station.credit_return$_DFF_P_ D ) + USE SIGNAL ;
END NETS
END DESIGN
