VERSION 5.8 ;
SITE unit_site
  CLASS CORE ;
  SIZE 1.0 BY 1.0 ;
END unit_site
MACRO INVx1_ASAP7_75t_L
  CLASS CORE ;
  SIZE 1.0 BY 1.0 ;
END INVx1_ASAP7_75t_L
MACRO NAND2x1_ASAP7_75t_SL
  CLASS CORE ;
  SIZE 1.0 BY 1.0 ;
END NAND2x1_ASAP7_75t_SL
MACRO DFFHQNx1_ASAP7_75t_L
  CLASS CORE ;
  SIZE 2.0 BY 1.0 ;
END DFFHQNx1_ASAP7_75t_L
MACRO TAPCELL_ASAP7_75t_R
  CLASS CORE WELLTAP ;
  SIZE 1.0 BY 1.0 ;
END TAPCELL_ASAP7_75t_R
MACRO FILLERxp5_ASAP7_75t_R
  CLASS CORE SPACER ;
  SIZE 1.0 BY 1.0 ;
END FILLERxp5_ASAP7_75t_R
MACRO fakeram_256x128
  CLASS BLOCK ;
  SIZE 5.0 BY 10.0 ;
END fakeram_256x128
END LIBRARY
