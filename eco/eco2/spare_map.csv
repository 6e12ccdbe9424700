# ECO 2 spare map: STATUS bit 1 (waiting) on revision B's spare cells, both revisions.
# One row for each pin whose connection changes. old_net is empty where the pin was unconnected.
# No cell is added, removed, resized or moved, and no spare flop is used.
instance,pin,old_net,new_net,reason
spare_g22_BUFx4_0,A,spare_g22_lo,_014747_,repeater 1 of 4 for the inverted waiting term from the intake
spare_g22_BUFx4_0,Y,,eco2_waiting_n_1,repeater 1 of 4
spare_g08_BUFx4_0,A,spare_g08_lo,eco2_waiting_n_1,repeater 2 of 4 below the shot store
spare_g08_BUFx4_0,Y,,eco2_waiting_n_2,repeater 2 of 4
spare_g11_BUFx4_0,A,spare_g11_lo,eco2_waiting_n_2,repeater 3 of 4 below the line buffers
spare_g11_BUFx4_0,Y,,eco2_waiting_n_3,repeater 3 of 4
spare_g25_BUFx4_0,A,spare_g25_lo,eco2_waiting_n_3,repeater 4 of 4 east of the line buffers
spare_g25_BUFx4_0,Y,,eco2_waiting_n_4,repeater 4 of 4
spare_g43_NOR2x1_0,A,spare_g43_lo,eco2_waiting_n_4,waiting and the address term B
spare_g43_NOR2x1_0,B,spare_g43_lo,_014214_,inverted address term B
spare_g43_NOR2x1_0,Y,,eco2_waiting_b,waiting and the address term B
spare_g43_NAND2x1_0,A,spare_g43_lo,eco2_waiting_b,STATUS selected with a header waiting (inverted)
spare_g43_NAND2x1_0,B,spare_g43_lo,_014210_,address term A
spare_g43_NAND2x1_0,Y,,eco2_status_waiting_n,STATUS selected with a header waiting (inverted)
spare_g43_AND2x2_0,A,spare_g43_lo,_033309_,read value bit 1 before its inverter (inverted)
spare_g43_AND2x2_0,B,spare_g43_lo,eco2_status_waiting_n,adds the waiting term to read value bit 1
spare_g43_AND2x2_0,Y,,eco2_read_value_1_n,new read value bit 1 (inverted)
_075410_,A,_033309_,eco2_read_value_1_n,inverter that drives read value bit 1 into the read data register's hold mux
