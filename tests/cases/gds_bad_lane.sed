# The first DECAPx10 of the lane's RVT cells becomes a DECAPx6.
0,/ DECAPx10_ASAP7_75t_R /s// DECAPx6_ASAP7_75t_R /
