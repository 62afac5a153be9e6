VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN kamenz_sched ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 40000 20000 ) ;
PINS 4 ;
    - ha_req0_valid + NET ha_req0_valid + DIRECTION INPUT + USE SIGNAL
        + PORT
            + LAYER M5 ( -12 -200 ) ( 12 200 )
            + PLACED ( 10000 19800 ) N ;
    - ll0_crd_req + NET ll0_crd_req + DIRECTION INPUT + USE SIGNAL
        + PORT
            + LAYER M5 ( -12 -200 ) ( 12 200 )
            + PLACED ( 8000 200 ) N ;
    - ring_in_valid + NET ring_in_valid + DIRECTION INPUT + USE SIGNAL
        + PORT
            + LAYER M4 ( -200 -12 ) ( 200 12 )
            + PLACED ( 200 10000 ) N ;
    - ring_out_valid + NET ring_out_valid + DIRECTION OUTPUT + USE SIGNAL
        + PORT
            + LAYER M4 ( -200 -12 ) ( 200 12 )
            + PLACED ( 30000 10000 ) N ;
END PINS
NETS 4 ;
    - ha_req0_valid ( PIN ha_req0_valid ) ;
    - ll0_crd_req ( PIN ll0_crd_req ) ;
    - ring_in_valid ( PIN ring_in_valid ) ;
    - ring_out_valid ( PIN ring_out_valid ) ;
END NETS
END DESIGN
