# A buffer in the changed top's place list that the released top does not have
$a\
inst	eco_case_buf	BUFx2_ASAP7_75t_L	100.008 20.25 R0
