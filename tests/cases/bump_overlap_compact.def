# Case input for scripts/bump_map.py, not a layout: the compact top's die (240.192 x 192.24 um)
# with only its M9 straps. Each net has a 0.99 um strap every 3.333 um (a fifteenth of the 50 um
# bump pitch), VDD from 1.2 um and VSS 1.665 um to its east, as the top's grid lays them on
# release 1.0's die. The keep-out is 40 x 30 um at the middle of the north edge with a 5 um
# halo, and straps that reach into the halo stop 0.5 um below it.
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN minke_fde_compact ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 240192 192240 ) ;

SPECIALNETS 2 ;
    - VDD ( * VDD ) + USE POWER
      + ROUTED M9 990 + SHAPE STRIPE ( 1200 0 ) ( 1200 192240 )
      NEW M9 990 + SHAPE STRIPE ( 4533 0 ) ( 4533 192240 )
      NEW M9 990 + SHAPE STRIPE ( 7866 0 ) ( 7866 192240 )
      NEW M9 990 + SHAPE STRIPE ( 11199 0 ) ( 11199 192240 )
      NEW M9 990 + SHAPE STRIPE ( 14532 0 ) ( 14532 192240 )
      NEW M9 990 + SHAPE STRIPE ( 17865 0 ) ( 17865 192240 )
      NEW M9 990 + SHAPE STRIPE ( 21198 0 ) ( 21198 192240 )
      NEW M9 990 + SHAPE STRIPE ( 24531 0 ) ( 24531 192240 )
      NEW M9 990 + SHAPE STRIPE ( 27864 0 ) ( 27864 192240 )
      NEW M9 990 + SHAPE STRIPE ( 31197 0 ) ( 31197 192240 )
      NEW M9 990 + SHAPE STRIPE ( 34530 0 ) ( 34530 192240 )
      NEW M9 990 + SHAPE STRIPE ( 37863 0 ) ( 37863 192240 )
      NEW M9 990 + SHAPE STRIPE ( 41196 0 ) ( 41196 192240 )
      NEW M9 990 + SHAPE STRIPE ( 44529 0 ) ( 44529 192240 )
      NEW M9 990 + SHAPE STRIPE ( 47862 0 ) ( 47862 192240 )
      NEW M9 990 + SHAPE STRIPE ( 51195 0 ) ( 51195 192240 )
      NEW M9 990 + SHAPE STRIPE ( 54528 0 ) ( 54528 192240 )
      NEW M9 990 + SHAPE STRIPE ( 57861 0 ) ( 57861 192240 )
      NEW M9 990 + SHAPE STRIPE ( 61194 0 ) ( 61194 192240 )
      NEW M9 990 + SHAPE STRIPE ( 64527 0 ) ( 64527 192240 )
      NEW M9 990 + SHAPE STRIPE ( 67860 0 ) ( 67860 192240 )
      NEW M9 990 + SHAPE STRIPE ( 71193 0 ) ( 71193 192240 )
      NEW M9 990 + SHAPE STRIPE ( 74526 0 ) ( 74526 192240 )
      NEW M9 990 + SHAPE STRIPE ( 77859 0 ) ( 77859 192240 )
      NEW M9 990 + SHAPE STRIPE ( 81192 0 ) ( 81192 192240 )
      NEW M9 990 + SHAPE STRIPE ( 84525 0 ) ( 84525 192240 )
      NEW M9 990 + SHAPE STRIPE ( 87858 0 ) ( 87858 192240 )
      NEW M9 990 + SHAPE STRIPE ( 91191 0 ) ( 91191 192240 )
      NEW M9 990 + SHAPE STRIPE ( 94524 0 ) ( 94524 192240 )
      NEW M9 990 + SHAPE STRIPE ( 97857 0 ) ( 97857 156740 )
      NEW M9 990 + SHAPE STRIPE ( 101190 0 ) ( 101190 156740 )
      NEW M9 990 + SHAPE STRIPE ( 104523 0 ) ( 104523 156740 )
      NEW M9 990 + SHAPE STRIPE ( 107856 0 ) ( 107856 156740 )
      NEW M9 990 + SHAPE STRIPE ( 111189 0 ) ( 111189 156740 )
      NEW M9 990 + SHAPE STRIPE ( 114522 0 ) ( 114522 156740 )
      NEW M9 990 + SHAPE STRIPE ( 117855 0 ) ( 117855 156740 )
      NEW M9 990 + SHAPE STRIPE ( 121188 0 ) ( 121188 156740 )
      NEW M9 990 + SHAPE STRIPE ( 124521 0 ) ( 124521 156740 )
      NEW M9 990 + SHAPE STRIPE ( 127854 0 ) ( 127854 156740 )
      NEW M9 990 + SHAPE STRIPE ( 131187 0 ) ( 131187 156740 )
      NEW M9 990 + SHAPE STRIPE ( 134520 0 ) ( 134520 156740 )
      NEW M9 990 + SHAPE STRIPE ( 137853 0 ) ( 137853 156740 )
      NEW M9 990 + SHAPE STRIPE ( 141186 0 ) ( 141186 156740 )
      NEW M9 990 + SHAPE STRIPE ( 144519 0 ) ( 144519 156740 )
      NEW M9 990 + SHAPE STRIPE ( 147852 0 ) ( 147852 192240 )
      NEW M9 990 + SHAPE STRIPE ( 151185 0 ) ( 151185 192240 )
      NEW M9 990 + SHAPE STRIPE ( 154518 0 ) ( 154518 192240 )
      NEW M9 990 + SHAPE STRIPE ( 157851 0 ) ( 157851 192240 )
      NEW M9 990 + SHAPE STRIPE ( 161184 0 ) ( 161184 192240 )
      NEW M9 990 + SHAPE STRIPE ( 164517 0 ) ( 164517 192240 )
      NEW M9 990 + SHAPE STRIPE ( 167850 0 ) ( 167850 192240 )
      NEW M9 990 + SHAPE STRIPE ( 171183 0 ) ( 171183 192240 )
      NEW M9 990 + SHAPE STRIPE ( 174516 0 ) ( 174516 192240 )
      NEW M9 990 + SHAPE STRIPE ( 177849 0 ) ( 177849 192240 )
      NEW M9 990 + SHAPE STRIPE ( 181182 0 ) ( 181182 192240 )
      NEW M9 990 + SHAPE STRIPE ( 184515 0 ) ( 184515 192240 )
      NEW M9 990 + SHAPE STRIPE ( 187848 0 ) ( 187848 192240 )
      NEW M9 990 + SHAPE STRIPE ( 191181 0 ) ( 191181 192240 )
      NEW M9 990 + SHAPE STRIPE ( 194514 0 ) ( 194514 192240 )
      NEW M9 990 + SHAPE STRIPE ( 197847 0 ) ( 197847 192240 )
      NEW M9 990 + SHAPE STRIPE ( 201180 0 ) ( 201180 192240 )
      NEW M9 990 + SHAPE STRIPE ( 204513 0 ) ( 204513 192240 )
      NEW M9 990 + SHAPE STRIPE ( 207846 0 ) ( 207846 192240 )
      NEW M9 990 + SHAPE STRIPE ( 211179 0 ) ( 211179 192240 )
      NEW M9 990 + SHAPE STRIPE ( 214512 0 ) ( 214512 192240 )
      NEW M9 990 + SHAPE STRIPE ( 217845 0 ) ( 217845 192240 )
      NEW M9 990 + SHAPE STRIPE ( 221178 0 ) ( 221178 192240 )
      NEW M9 990 + SHAPE STRIPE ( 224511 0 ) ( 224511 192240 )
      NEW M9 990 + SHAPE STRIPE ( 227844 0 ) ( 227844 192240 )
      NEW M9 990 + SHAPE STRIPE ( 231177 0 ) ( 231177 192240 )
      NEW M9 990 + SHAPE STRIPE ( 234510 0 ) ( 234510 192240 )
      NEW M9 990 + SHAPE STRIPE ( 237843 0 ) ( 237843 192240 )
      ;
    - VSS ( * VSS ) + USE GROUND
      + ROUTED M9 990 + SHAPE STRIPE ( 2865 0 ) ( 2865 192240 )
      NEW M9 990 + SHAPE STRIPE ( 6198 0 ) ( 6198 192240 )
      NEW M9 990 + SHAPE STRIPE ( 9531 0 ) ( 9531 192240 )
      NEW M9 990 + SHAPE STRIPE ( 12864 0 ) ( 12864 192240 )
      NEW M9 990 + SHAPE STRIPE ( 16197 0 ) ( 16197 192240 )
      NEW M9 990 + SHAPE STRIPE ( 19530 0 ) ( 19530 192240 )
      NEW M9 990 + SHAPE STRIPE ( 22863 0 ) ( 22863 192240 )
      NEW M9 990 + SHAPE STRIPE ( 26196 0 ) ( 26196 192240 )
      NEW M9 990 + SHAPE STRIPE ( 29529 0 ) ( 29529 192240 )
      NEW M9 990 + SHAPE STRIPE ( 32862 0 ) ( 32862 192240 )
      NEW M9 990 + SHAPE STRIPE ( 36195 0 ) ( 36195 192240 )
      NEW M9 990 + SHAPE STRIPE ( 39528 0 ) ( 39528 192240 )
      NEW M9 990 + SHAPE STRIPE ( 42861 0 ) ( 42861 192240 )
      NEW M9 990 + SHAPE STRIPE ( 46194 0 ) ( 46194 192240 )
      NEW M9 990 + SHAPE STRIPE ( 49527 0 ) ( 49527 192240 )
      NEW M9 990 + SHAPE STRIPE ( 52860 0 ) ( 52860 192240 )
      NEW M9 990 + SHAPE STRIPE ( 56193 0 ) ( 56193 192240 )
      NEW M9 990 + SHAPE STRIPE ( 59526 0 ) ( 59526 192240 )
      NEW M9 990 + SHAPE STRIPE ( 62859 0 ) ( 62859 192240 )
      NEW M9 990 + SHAPE STRIPE ( 66192 0 ) ( 66192 192240 )
      NEW M9 990 + SHAPE STRIPE ( 69525 0 ) ( 69525 192240 )
      NEW M9 990 + SHAPE STRIPE ( 72858 0 ) ( 72858 192240 )
      NEW M9 990 + SHAPE STRIPE ( 76191 0 ) ( 76191 192240 )
      NEW M9 990 + SHAPE STRIPE ( 79524 0 ) ( 79524 192240 )
      NEW M9 990 + SHAPE STRIPE ( 82857 0 ) ( 82857 192240 )
      NEW M9 990 + SHAPE STRIPE ( 86190 0 ) ( 86190 192240 )
      NEW M9 990 + SHAPE STRIPE ( 89523 0 ) ( 89523 192240 )
      NEW M9 990 + SHAPE STRIPE ( 92856 0 ) ( 92856 192240 )
      NEW M9 990 + SHAPE STRIPE ( 96189 0 ) ( 96189 156740 )
      NEW M9 990 + SHAPE STRIPE ( 99522 0 ) ( 99522 156740 )
      NEW M9 990 + SHAPE STRIPE ( 102855 0 ) ( 102855 156740 )
      NEW M9 990 + SHAPE STRIPE ( 106188 0 ) ( 106188 156740 )
      NEW M9 990 + SHAPE STRIPE ( 109521 0 ) ( 109521 156740 )
      NEW M9 990 + SHAPE STRIPE ( 112854 0 ) ( 112854 156740 )
      NEW M9 990 + SHAPE STRIPE ( 116187 0 ) ( 116187 156740 )
      NEW M9 990 + SHAPE STRIPE ( 119520 0 ) ( 119520 156740 )
      NEW M9 990 + SHAPE STRIPE ( 122853 0 ) ( 122853 156740 )
      NEW M9 990 + SHAPE STRIPE ( 126186 0 ) ( 126186 156740 )
      NEW M9 990 + SHAPE STRIPE ( 129519 0 ) ( 129519 156740 )
      NEW M9 990 + SHAPE STRIPE ( 132852 0 ) ( 132852 156740 )
      NEW M9 990 + SHAPE STRIPE ( 136185 0 ) ( 136185 156740 )
      NEW M9 990 + SHAPE STRIPE ( 139518 0 ) ( 139518 156740 )
      NEW M9 990 + SHAPE STRIPE ( 142851 0 ) ( 142851 156740 )
      NEW M9 990 + SHAPE STRIPE ( 146184 0 ) ( 146184 192240 )
      NEW M9 990 + SHAPE STRIPE ( 149517 0 ) ( 149517 192240 )
      NEW M9 990 + SHAPE STRIPE ( 152850 0 ) ( 152850 192240 )
      NEW M9 990 + SHAPE STRIPE ( 156183 0 ) ( 156183 192240 )
      NEW M9 990 + SHAPE STRIPE ( 159516 0 ) ( 159516 192240 )
      NEW M9 990 + SHAPE STRIPE ( 162849 0 ) ( 162849 192240 )
      NEW M9 990 + SHAPE STRIPE ( 166182 0 ) ( 166182 192240 )
      NEW M9 990 + SHAPE STRIPE ( 169515 0 ) ( 169515 192240 )
      NEW M9 990 + SHAPE STRIPE ( 172848 0 ) ( 172848 192240 )
      NEW M9 990 + SHAPE STRIPE ( 176181 0 ) ( 176181 192240 )
      NEW M9 990 + SHAPE STRIPE ( 179514 0 ) ( 179514 192240 )
      NEW M9 990 + SHAPE STRIPE ( 182847 0 ) ( 182847 192240 )
      NEW M9 990 + SHAPE STRIPE ( 186180 0 ) ( 186180 192240 )
      NEW M9 990 + SHAPE STRIPE ( 189513 0 ) ( 189513 192240 )
      NEW M9 990 + SHAPE STRIPE ( 192846 0 ) ( 192846 192240 )
      NEW M9 990 + SHAPE STRIPE ( 196179 0 ) ( 196179 192240 )
      NEW M9 990 + SHAPE STRIPE ( 199512 0 ) ( 199512 192240 )
      NEW M9 990 + SHAPE STRIPE ( 202845 0 ) ( 202845 192240 )
      NEW M9 990 + SHAPE STRIPE ( 206178 0 ) ( 206178 192240 )
      NEW M9 990 + SHAPE STRIPE ( 209511 0 ) ( 209511 192240 )
      NEW M9 990 + SHAPE STRIPE ( 212844 0 ) ( 212844 192240 )
      NEW M9 990 + SHAPE STRIPE ( 216177 0 ) ( 216177 192240 )
      NEW M9 990 + SHAPE STRIPE ( 219510 0 ) ( 219510 192240 )
      NEW M9 990 + SHAPE STRIPE ( 222843 0 ) ( 222843 192240 )
      NEW M9 990 + SHAPE STRIPE ( 226176 0 ) ( 226176 192240 )
      NEW M9 990 + SHAPE STRIPE ( 229509 0 ) ( 229509 192240 )
      NEW M9 990 + SHAPE STRIPE ( 232842 0 ) ( 232842 192240 )
      NEW M9 990 + SHAPE STRIPE ( 236175 0 ) ( 236175 192240 )
      NEW M9 990 + SHAPE STRIPE ( 239508 0 ) ( 239508 192240 )
      ;
END SPECIALNETS

END DESIGN
