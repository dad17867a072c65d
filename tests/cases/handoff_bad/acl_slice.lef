# First 120 lines of the slice abstract that make handoff wrote from slice-r3, cut off inside a pin for make handoff-check-case
VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
UNITS
    DATABASE MICRONS 1000 ;
END UNITS

MACRO acl_slice
  FOREIGN acl_slice 0 0 ;
  CLASS BLOCK ;
  SIZE 185.76 BY 187.92 ;
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER M6 ;
        RECT  2.16 181.113 183.612 181.401 ;
        RECT  2.16 175.713 183.612 176.001 ;
        RECT  2.16 170.313 183.612 170.601 ;
        RECT  2.16 164.913 183.612 165.201 ;
        RECT  2.16 159.513 183.612 159.801 ;
        RECT  2.16 154.113 183.612 154.401 ;
        RECT  2.16 148.713 183.612 149.001 ;
        RECT  2.16 143.313 183.612 143.601 ;
        RECT  2.16 137.913 183.612 138.201 ;
        RECT  2.16 132.513 183.612 132.801 ;
        RECT  2.16 127.113 183.612 127.401 ;
        RECT  2.16 121.713 183.612 122.001 ;
        RECT  2.16 116.313 183.612 116.601 ;
        RECT  2.16 110.913 183.612 111.201 ;
        RECT  2.16 105.513 183.612 105.801 ;
        RECT  2.16 100.113 183.612 100.401 ;
        RECT  2.16 94.713 183.612 95.001 ;
        RECT  2.16 89.313 183.612 89.601 ;
        RECT  2.16 83.913 183.612 84.201 ;
        RECT  2.16 78.513 183.612 78.801 ;
        RECT  2.16 73.113 183.612 73.401 ;
        RECT  2.16 67.713 183.612 68.001 ;
        RECT  2.16 62.313 183.612 62.601 ;
        RECT  2.16 56.913 183.612 57.201 ;
        RECT  2.16 51.513 183.612 51.801 ;
        RECT  2.16 46.113 183.612 46.401 ;
        RECT  2.16 40.713 183.612 41.001 ;
        RECT  2.16 35.313 183.612 35.601 ;
        RECT  2.16 29.913 183.612 30.201 ;
        RECT  2.16 24.513 183.612 24.801 ;
        RECT  2.16 19.113 183.612 19.401 ;
        RECT  2.16 13.713 183.612 14.001 ;
        RECT  2.16 8.313 183.612 8.601 ;
        RECT  2.16 2.913 183.612 3.201 ;
    END
  END VDD
  PIN VSS
    DIRECTION INOUT ;
    USE GROUND ;
    PORT
      LAYER M6 ;
        RECT  2.16 180.729 183.6 181.017 ;
        RECT  2.16 175.329 183.6 175.617 ;
        RECT  2.16 169.929 183.6 170.217 ;
        RECT  2.16 164.529 183.6 164.817 ;
        RECT  2.16 159.129 183.6 159.417 ;
        RECT  2.16 153.729 183.6 154.017 ;
        RECT  2.16 148.329 183.6 148.617 ;
        RECT  2.16 142.929 183.6 143.217 ;
        RECT  2.16 137.529 183.6 137.817 ;
        RECT  2.16 132.129 183.6 132.417 ;
        RECT  2.16 126.729 183.6 127.017 ;
        RECT  2.16 121.329 183.6 121.617 ;
        RECT  2.16 115.929 183.6 116.217 ;
        RECT  2.16 110.529 183.6 110.817 ;
        RECT  2.16 105.129 183.6 105.417 ;
        RECT  2.16 99.729 183.6 100.017 ;
        RECT  2.16 94.329 183.6 94.617 ;
        RECT  2.16 88.929 183.6 89.217 ;
        RECT  2.16 83.529 183.6 83.817 ;
        RECT  2.16 78.129 183.6 78.417 ;
        RECT  2.16 72.729 183.6 73.017 ;
        RECT  2.16 67.329 183.6 67.617 ;
        RECT  2.16 61.929 183.6 62.217 ;
        RECT  2.16 56.529 183.6 56.817 ;
        RECT  2.16 51.129 183.6 51.417 ;
        RECT  2.16 45.729 183.6 46.017 ;
        RECT  2.16 40.329 183.6 40.617 ;
        RECT  2.16 34.929 183.6 35.217 ;
        RECT  2.16 29.529 183.6 29.817 ;
        RECT  2.16 24.129 183.6 24.417 ;
        RECT  2.16 18.729 183.6 19.017 ;
        RECT  2.16 13.329 183.6 13.617 ;
        RECT  2.16 7.929 183.6 8.217 ;
        RECT  2.16 2.529 183.6 2.817 ;
    END
  END VSS
  PIN clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  185.69 93.952 185.76 93.984 ;
    END
  END clk
  PIN in_key[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  185.676 2.256 185.76 2.28 ;
    END
  END in_key[0]
  PIN in_key[100]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  185.676 24.864 185.76 24.888 ;
    END
  END in_key[100]
  PIN in_key[101]
    DIRECTION INPUT ;
    USE SIGNAL ;
