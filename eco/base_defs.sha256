# Routed 1.0 DEFs that the ECO starts from, written by make eco-base-digest
9d1439f63270abf576db3fe5b5335f6adacac2dae1eda49a36d7293c01016bc5 chk_engine
0e852e4aa841261235a299dfa070c8478229c3217fbe51b3f548a12a532c45d8 kepel_chk
