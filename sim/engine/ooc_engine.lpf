LOCATE COMP "engine_clock" SITE "P3";
LOCATE COMP "sdram_clock" SITE "U2";
LOCATE COMP "reset" SITE "A4";
LOCATE COMP "engine_in" SITE "A5";
LOCATE COMP "sdram_in" SITE "A8";
LOCATE COMP "engine_out" SITE "A9";
LOCATE COMP "sdram_out" SITE "A10";

FREQUENCY PORT "engine_clock" 120 MHz;
FREQUENCY PORT "sdram_clock" 133 MHz;
