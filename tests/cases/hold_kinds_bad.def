# Six scan flops and one cell of each kind that a hold step inserts: 12.3% of the area, and 5.8% if only hold<N> and hold_input_<N> are counted
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN sgu_fragment ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 10800 5400 ) ;
ROW ROW_0 asap7sc7p5t 1080 1080 FS DO 160 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 1080 4050 N DO 160 BY 1 STEP 54 0 ;
COMPONENTS 10 ;
- u_fill/hop_reg\[0\] SDFHx1_ASAP7_75t_R + PLACED ( 1080 1080 ) FS ;
- u_fill/hop_reg\[1\] SDFHx1_ASAP7_75t_R + PLACED ( 2700 1080 ) FS ;
- u_fill/hop_reg\[2\] SDFHx1_ASAP7_75t_R + PLACED ( 4320 1080 ) FS ;
- u_fill/hop_reg\[3\] SDFHx1_ASAP7_75t_R + PLACED ( 5940 1080 ) FS ;
- u_fill/hop_reg\[4\] SDFHx1_ASAP7_75t_R + PLACED ( 7560 1080 ) FS ;
- u_fill/hop_reg\[5\] SDFHx1_ASAP7_75t_R + PLACED ( 1080 4050 ) N ;
- hold1 BUFx2_ASAP7_75t_R + PLACED ( 2700 4050 ) N ;
- hold_input_1 BUFx2_ASAP7_75t_R + PLACED ( 3240 4050 ) N ;
- chain_hold_0_0 HB4xp67_ASAP7_75t_R + PLACED ( 3780 4050 ) N ;
- eco_hold_delay1 HB1xp67_ASAP7_75t_R + PLACED ( 4320 4050 ) N ;
END COMPONENTS
END DESIGN
