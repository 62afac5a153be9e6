# Bad input for flow/gds.sh: a placed cell and no routing, so the stream has no via cells and the script must fail.
# Run: mkdir -p /tmp/gds_case && cp tests/cases/gds_no_routing.def /tmp/gds_case/final.def && LEVEL=kamenz_port OUT_DIR=/tmp/gds_case sh flow/gds.sh
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN kamenz_port ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 10000 10000 ) ;
COMPONENTS 1 ;
    - tap TAPCELL_ASAP7_75t_L + PLACED ( 1080 1080 ) N ;
END COMPONENTS
END DESIGN
