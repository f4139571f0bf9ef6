VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN dic ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 291060 145530 ) ;
ROW ROW_BOTTOM asap7sc7p5t 2160 2160 N DO 5310 BY 1 STEP 54 0 ;
ROW ROW_TOP asap7sc7p5t 2160 143100 N DO 1838 BY 1 STEP 54 0 ;
COMPONENTS 21 ;
- u_btb_data_hi.u_ram fakeram7_64x256 + FIXED ( 102520 96528 ) FN ;
- u_btb_data_lo.u_ram fakeram7_64x256 + FIXED ( 102520 49632 ) FN ;
- u_btb_tag.u_ram fakeram7_64x28 + FIXED ( 173910 53136 ) N ;
- u_slot_w0_s0.u_ram fakeram_256x64 + FIXED ( 2160 49632 ) FN ;
- u_slot_w0_s1.u_ram fakeram_256x64 + FIXED ( 35620 49632 ) N ;
- u_slot_w0_s2.u_ram fakeram_256x64 + FIXED ( 52340 49632 ) FN ;
- u_slot_w0_s3.u_ram fakeram_256x64 + FIXED ( 85800 49632 ) N ;
- u_slot_w0_s4.u_ram fakeram_256x64 + FIXED ( 188540 49632 ) FN ;
- u_slot_w0_s5.u_ram fakeram_256x64 + FIXED ( 222000 49632 ) N ;
- u_slot_w0_s6.u_ram fakeram_256x64 + FIXED ( 238720 49632 ) FN ;
- u_slot_w0_s7.u_ram fakeram_256x64 + FIXED ( 272180 49632 ) N ;
- u_slot_w1_s0.u_ram fakeram_256x64 + FIXED ( 2160 91728 ) FN ;
- u_slot_w1_s1.u_ram fakeram_256x64 + FIXED ( 35620 91728 ) N ;
- u_slot_w1_s2.u_ram fakeram_256x64 + FIXED ( 52340 91728 ) FN ;
- u_slot_w1_s3.u_ram fakeram_256x64 + FIXED ( 85800 91728 ) N ;
- u_slot_w1_s4.u_ram fakeram_256x64 + FIXED ( 188540 91728 ) N ;
- u_slot_w1_s5.u_ram fakeram_256x64 + FIXED ( 222000 91728 ) N ;
- u_slot_w1_s6.u_ram fakeram_256x64 + FIXED ( 238720 91728 ) FN ;
- u_slot_w1_s7.u_ram fakeram_256x64 + FIXED ( 272180 91728 ) N ;
- u_tag_w0.u_ram fakeram7_256x32 + FIXED ( 173910 59232 ) N ;
- u_tag_w1.u_ram fakeram7_256x32 + FIXED ( 173910 101328 ) N ;
END COMPONENTS
END DESIGN
