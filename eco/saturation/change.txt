# Saturation flag ECO on the 3.2 lane (plan, Saturation flag ECO (release
# 3.3)): the two residual issue slots of period 5 issue nothing valid.
# valid = old valid & (phase[2] | period <= 4), since the residual slots sit
# in phases 0 and 1 and the first-result slots in phases 4 and 5.
cell period_in_range sg13g2_o21ai_1 A1=pin:u_vector_unit.period\[1\]$_DFFE_PN0P_/Q A2=pin:u_vector_unit.period\[0\]$_DFFE_PN0P_/Q B1=pin:u_vector_unit.period\[2\]$_DFFE_PN0P_/Q Y=new:eco_period_in_range
cell issue_allowed   sg13g2_or2_2   A=pin:u_vector_unit.phase\[2\]$_DFFE_PN0P_/Q B=eco_period_in_range X=new:eco_issue_allowed
cell issue_valid     sg13g2_and2_2  A=pin:u_vector_unit.tag1\[2\]$_DFF_PN0_/D B=eco_issue_allowed X=new:eco_issue_valid
connect u_vector_unit.tag1\[2\]$_DFF_PN0_/D eco_issue_valid
