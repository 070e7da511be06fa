LOCATE COMP "clk" SITE "H2";
LOCATE COMP "good[0]" SITE "G2";
LOCATE COMP "good[1]" SITE "F1";
LOCATE COMP "bad" SITE "G1";
LOCATE COMP "bidir" SITE "A6";
LOCATE COMP "good_q[0]" SITE "J4";
LOCATE COMP "good_q[1]" SITE "J5";
LOCATE COMP "bad_q" SITE "J3";
LOCATE COMP "bidir_q" SITE "K3";
