# ECO drill: a snapshot framing fault reported on stat_sat (plan, Spare
# cells and metal-only ECOs (release 3.2), Drill). Not part of the release.
cell framing_not_start sg13g2_inv_2     A=pin:snap_start_q$_DFF_PN0_/Q Y=new:framing_not_start
cell framing_beat      sg13g2_and2_2    A=pin:snap_valid_q$_DFF_PN0_/Q B=pin:snap_new_dir_q$_DFF_PN0_/Q X=new:framing_beat
cell framing_next      sg13g2_and2_2    A=framing_beat B=framing_not_start X=new:framing_next
cell framing_error     sg13g2_sdfrbpq_1 D=framing_next CLK=pin:stat_sat$_DFF_PN0_/CLK RESET_B=pin:stat_sat$_DFF_PN0_/RESET_B Q=new:framing_error
cell framing_merge     sg13g2_or2_2     A=pin:stat_sat$_DFF_PN0_/D B=framing_error X=new:stat_sat_next
connect stat_sat$_DFF_PN0_/D stat_sat_next
