# Bad input for write_supply_rails_lef (scripts/supply_rails_lef.tcl): a cell
# whose VSS pin reaches the row's bottom edge only through a stub, with no
# rectangle along the rail, so the view for the grid solver would lose it.
VERSION 5.8 ;
MACRO test_stub_cell
  CLASS CORE ;
  SIZE 1.92 BY 3.78 ;
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER Metal1 ;
        RECT 0 3.56 1.92 4.0 ;
    END
  END VDD
  PIN VSS
    DIRECTION INOUT ;
    USE GROUND ;
    PORT
      LAYER Metal1 ;
        RECT 0.3 -0.22 0.56 1.21 ;
    END
  END VSS
END test_stub_cell
END LIBRARY
