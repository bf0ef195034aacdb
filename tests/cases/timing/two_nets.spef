*SPEF "ieee 1481-1999"
*DESIGN "pair"
*DATE "Sun Dec 20 2026"
*VENDOR "jessamine tests"
*PROGRAM "hand written"
*VERSION "1"
*DESIGN_FLOW "NAME_SCOPE LOCAL" "PIN_CAP NONE"
*DIVIDER /
*DELIMITER :
*BUS_DELIMITER []
*T_UNIT 1 NS
*C_UNIT 1 PF
*R_UNIT 1 OHM
*L_UNIT 1 HENRY

*NAME_MAP
*1 data\[3\]
*2 short
*3 u1
*4 u2
*5 u3

*PORTS
data[3] I

*D_NET *1 0.002
*CONN
*P data[3] I
*I *3:A I *D INVx1_ASAP7_75t_R
*CAP
1 *1:1 0.0005
2 *1:2 0.0005
3 *3:A 0.0005
4 *1:2 *2:1 0.0005
*RES
1 data[3] *1:1 10
2 *1:1 *1:2 20.5
3 *1:2 *3:A 30
*END

*D_NET *2 0.001
*CONN
*I *3:Y O *D INVx1_ASAP7_75t_R
*I *4:A I *D INVx1_ASAP7_75t_R
*CAP
1 *2:1 0.0005
*RES
1 *3:Y *2:1 5
2 *2:1 *4:A 5
*END
