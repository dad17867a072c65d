# Bad case for the bump check: the VDD straps sit 5 um right of the power grid's pitch
VERSION 5.8 ;
DESIGN acl_top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 451656 796500 ) ;
SPECIALNETS 2 ;
    - VDD ( * VDD ) + USE POWER
      + ROUTED M9 1800 + SHAPE STRIPE ( 10600 1000 ) ( 10600 795000 )
      NEW M9 1800 + SHAPE STRIPE ( 17800 1000 ) ( 17800 795000 )
      NEW M9 1800 + SHAPE STRIPE ( 25000 1000 ) ( 25000 795000 )
      NEW M9 1800 + SHAPE STRIPE ( 32200 1000 ) ( 32200 795000 )
      NEW M9 1800 + SHAPE STRIPE ( 39400 1000 ) ( 39400 795000 )
      NEW M9 1800 + SHAPE STRIPE ( 46600 1000 ) ( 46600 795000 )
      NEW M9 1800 + SHAPE STRIPE ( 53800 1000 ) ( 53800 795000 )
      NEW M9 1800 + SHAPE STRIPE ( 61000 1000 ) ( 61000 795000 )
      NEW M9 1800 + SHAPE STRIPE ( 68200 1000 ) ( 68200 795000 )
      NEW M9 1800 + SHAPE STRIPE ( 75400 1000 ) ( 75400 795000 )
      NEW M9 1800 + SHAPE STRIPE ( 82600 1000 ) ( 82600 795000 )
      NEW M9 1800 + SHAPE STRIPE ( 89800 1000 ) ( 89800 795000 )
      NEW M9 1800 + SHAPE STRIPE ( 97000 1000 ) ( 97000 795000 )
      NEW M9 1800 + SHAPE STRIPE ( 104200 1000 ) ( 104200 795000 )
      NEW M9 1800 + SHAPE STRIPE ( 111400 1000 ) ( 111400 795000 )
      NEW M9 1800 + SHAPE STRIPE ( 118600 1000 ) ( 118600 795000 )
      NEW M9 1800 + SHAPE STRIPE ( 125800 1000 ) ( 125800 795000 )
      NEW M9 1800 + SHAPE STRIPE ( 133000 1000 ) ( 133000 795000 )
      NEW M9 1800 + SHAPE STRIPE ( 140200 1000 ) ( 140200 795000 )
      NEW M9 1800 + SHAPE STRIPE ( 147400 1000 ) ( 147400 795000 )
      NEW M9 1800 + SHAPE STRIPE ( 154600 1000 ) ( 154600 795000 )
      NEW M9 1800 + SHAPE STRIPE ( 161800 1000 ) ( 161800 795000 )
      NEW M9 1800 + SHAPE STRIPE ( 169000 1000 ) ( 169000 795000 )
      NEW M9 1800 + SHAPE STRIPE ( 176200 1000 ) ( 176200 795000 )
      NEW M9 1800 + SHAPE STRIPE ( 183400 1000 ) ( 183400 795000 )
      NEW M9 1800 + SHAPE STRIPE ( 190600 1000 ) ( 190600 795000 )
      NEW M9 1800 + SHAPE STRIPE ( 197800 1000 ) ( 197800 795000 )
      NEW M9 1800 + SHAPE STRIPE ( 205000 1000 ) ( 205000 795000 )
      NEW M9 1800 + SHAPE STRIPE ( 212200 1000 ) ( 212200 795000 )
      NEW M9 1800 + SHAPE STRIPE ( 219400 1000 ) ( 219400 795000 )
      NEW M9 1800 + SHAPE STRIPE ( 226600 1000 ) ( 226600 795000 )
      NEW M9 1800 + SHAPE STRIPE ( 233800 1000 ) ( 233800 795000 )
      NEW M9 1800 + SHAPE STRIPE ( 241000 1000 ) ( 241000 795000 )
      NEW M9 1800 + SHAPE STRIPE ( 248200 1000 ) ( 248200 795000 )
      NEW M9 1800 + SHAPE STRIPE ( 255400 1000 ) ( 255400 795000 )
      NEW M9 1800 + SHAPE STRIPE ( 262600 1000 ) ( 262600 795000 )
      NEW M9 1800 + SHAPE STRIPE ( 269800 1000 ) ( 269800 795000 )
      NEW M9 1800 + SHAPE STRIPE ( 277000 1000 ) ( 277000 795000 )
      NEW M9 1800 + SHAPE STRIPE ( 284200 1000 ) ( 284200 795000 )
      NEW M9 1800 + SHAPE STRIPE ( 291400 1000 ) ( 291400 795000 )
      NEW M9 1800 + SHAPE STRIPE ( 298600 1000 ) ( 298600 795000 )
      NEW M9 1800 + SHAPE STRIPE ( 305800 1000 ) ( 305800 795000 )
      NEW M9 1800 + SHAPE STRIPE ( 313000 1000 ) ( 313000 795000 )
      NEW M9 1800 + SHAPE STRIPE ( 320200 1000 ) ( 320200 795000 )
      NEW M9 1800 + SHAPE STRIPE ( 327400 1000 ) ( 327400 795000 )
      NEW M9 1800 + SHAPE STRIPE ( 334600 1000 ) ( 334600 795000 )
      NEW M9 1800 + SHAPE STRIPE ( 341800 1000 ) ( 341800 795000 )
      NEW M9 1800 + SHAPE STRIPE ( 349000 1000 ) ( 349000 795000 )
      NEW M9 1800 + SHAPE STRIPE ( 356200 1000 ) ( 356200 795000 )
      NEW M9 1800 + SHAPE STRIPE ( 363400 1000 ) ( 363400 795000 )
      NEW M9 1800 + SHAPE STRIPE ( 370600 1000 ) ( 370600 795000 )
      NEW M9 1800 + SHAPE STRIPE ( 377800 1000 ) ( 377800 795000 )
      NEW M9 1800 + SHAPE STRIPE ( 385000 1000 ) ( 385000 795000 )
      NEW M9 1800 + SHAPE STRIPE ( 392200 1000 ) ( 392200 795000 )
      NEW M9 1800 + SHAPE STRIPE ( 399400 1000 ) ( 399400 795000 )
      NEW M9 1800 + SHAPE STRIPE ( 406600 1000 ) ( 406600 795000 )
      NEW M9 1800 + SHAPE STRIPE ( 413800 1000 ) ( 413800 795000 )
      NEW M9 1800 + SHAPE STRIPE ( 421000 1000 ) ( 421000 795000 )
      NEW M9 1800 + SHAPE STRIPE ( 428200 1000 ) ( 428200 795000 )
      NEW M9 1800 + SHAPE STRIPE ( 435400 1000 ) ( 435400 795000 )
      NEW M9 1800 + SHAPE STRIPE ( 442600 1000 ) ( 442600 795000 )
      NEW M9 1800 + SHAPE STRIPE ( 449800 1000 ) ( 449800 795000 ) ;
    - VSS ( * VSS ) + USE GROUND
      + ROUTED M9 1800 + SHAPE STRIPE ( 2000 1000 ) ( 2000 795000 )
      NEW M9 1800 + SHAPE STRIPE ( 9200 1000 ) ( 9200 795000 )
      NEW M9 1800 + SHAPE STRIPE ( 16400 1000 ) ( 16400 795000 )
      NEW M9 1800 + SHAPE STRIPE ( 23600 1000 ) ( 23600 795000 )
      NEW M9 1800 + SHAPE STRIPE ( 30800 1000 ) ( 30800 795000 )
      NEW M9 1800 + SHAPE STRIPE ( 38000 1000 ) ( 38000 795000 )
      NEW M9 1800 + SHAPE STRIPE ( 45200 1000 ) ( 45200 795000 )
      NEW M9 1800 + SHAPE STRIPE ( 52400 1000 ) ( 52400 795000 )
      NEW M9 1800 + SHAPE STRIPE ( 59600 1000 ) ( 59600 795000 )
      NEW M9 1800 + SHAPE STRIPE ( 66800 1000 ) ( 66800 795000 )
      NEW M9 1800 + SHAPE STRIPE ( 74000 1000 ) ( 74000 795000 )
      NEW M9 1800 + SHAPE STRIPE ( 81200 1000 ) ( 81200 795000 )
      NEW M9 1800 + SHAPE STRIPE ( 88400 1000 ) ( 88400 795000 )
      NEW M9 1800 + SHAPE STRIPE ( 95600 1000 ) ( 95600 795000 )
      NEW M9 1800 + SHAPE STRIPE ( 102800 1000 ) ( 102800 795000 )
      NEW M9 1800 + SHAPE STRIPE ( 110000 1000 ) ( 110000 795000 )
      NEW M9 1800 + SHAPE STRIPE ( 117200 1000 ) ( 117200 795000 )
      NEW M9 1800 + SHAPE STRIPE ( 124400 1000 ) ( 124400 795000 )
      NEW M9 1800 + SHAPE STRIPE ( 131600 1000 ) ( 131600 795000 )
      NEW M9 1800 + SHAPE STRIPE ( 138800 1000 ) ( 138800 795000 )
      NEW M9 1800 + SHAPE STRIPE ( 146000 1000 ) ( 146000 795000 )
      NEW M9 1800 + SHAPE STRIPE ( 153200 1000 ) ( 153200 795000 )
      NEW M9 1800 + SHAPE STRIPE ( 160400 1000 ) ( 160400 795000 )
      NEW M9 1800 + SHAPE STRIPE ( 167600 1000 ) ( 167600 795000 )
      NEW M9 1800 + SHAPE STRIPE ( 174800 1000 ) ( 174800 795000 )
      NEW M9 1800 + SHAPE STRIPE ( 182000 1000 ) ( 182000 795000 )
      NEW M9 1800 + SHAPE STRIPE ( 189200 1000 ) ( 189200 795000 )
      NEW M9 1800 + SHAPE STRIPE ( 196400 1000 ) ( 196400 795000 )
      NEW M9 1800 + SHAPE STRIPE ( 203600 1000 ) ( 203600 795000 )
      NEW M9 1800 + SHAPE STRIPE ( 210800 1000 ) ( 210800 795000 )
      NEW M9 1800 + SHAPE STRIPE ( 218000 1000 ) ( 218000 795000 )
      NEW M9 1800 + SHAPE STRIPE ( 225200 1000 ) ( 225200 795000 )
      NEW M9 1800 + SHAPE STRIPE ( 232400 1000 ) ( 232400 795000 )
      NEW M9 1800 + SHAPE STRIPE ( 239600 1000 ) ( 239600 795000 )
      NEW M9 1800 + SHAPE STRIPE ( 246800 1000 ) ( 246800 795000 )
      NEW M9 1800 + SHAPE STRIPE ( 254000 1000 ) ( 254000 795000 )
      NEW M9 1800 + SHAPE STRIPE ( 261200 1000 ) ( 261200 795000 )
      NEW M9 1800 + SHAPE STRIPE ( 268400 1000 ) ( 268400 795000 )
      NEW M9 1800 + SHAPE STRIPE ( 275600 1000 ) ( 275600 795000 )
      NEW M9 1800 + SHAPE STRIPE ( 282800 1000 ) ( 282800 795000 )
      NEW M9 1800 + SHAPE STRIPE ( 290000 1000 ) ( 290000 795000 )
      NEW M9 1800 + SHAPE STRIPE ( 297200 1000 ) ( 297200 795000 )
      NEW M9 1800 + SHAPE STRIPE ( 304400 1000 ) ( 304400 795000 )
      NEW M9 1800 + SHAPE STRIPE ( 311600 1000 ) ( 311600 795000 )
      NEW M9 1800 + SHAPE STRIPE ( 318800 1000 ) ( 318800 795000 )
      NEW M9 1800 + SHAPE STRIPE ( 326000 1000 ) ( 326000 795000 )
      NEW M9 1800 + SHAPE STRIPE ( 333200 1000 ) ( 333200 795000 )
      NEW M9 1800 + SHAPE STRIPE ( 340400 1000 ) ( 340400 795000 )
      NEW M9 1800 + SHAPE STRIPE ( 347600 1000 ) ( 347600 795000 )
      NEW M9 1800 + SHAPE STRIPE ( 354800 1000 ) ( 354800 795000 )
      NEW M9 1800 + SHAPE STRIPE ( 362000 1000 ) ( 362000 795000 )
      NEW M9 1800 + SHAPE STRIPE ( 369200 1000 ) ( 369200 795000 )
      NEW M9 1800 + SHAPE STRIPE ( 376400 1000 ) ( 376400 795000 )
      NEW M9 1800 + SHAPE STRIPE ( 383600 1000 ) ( 383600 795000 )
      NEW M9 1800 + SHAPE STRIPE ( 390800 1000 ) ( 390800 795000 )
      NEW M9 1800 + SHAPE STRIPE ( 398000 1000 ) ( 398000 795000 )
      NEW M9 1800 + SHAPE STRIPE ( 405200 1000 ) ( 405200 795000 )
      NEW M9 1800 + SHAPE STRIPE ( 412400 1000 ) ( 412400 795000 )
      NEW M9 1800 + SHAPE STRIPE ( 419600 1000 ) ( 419600 795000 )
      NEW M9 1800 + SHAPE STRIPE ( 426800 1000 ) ( 426800 795000 )
      NEW M9 1800 + SHAPE STRIPE ( 434000 1000 ) ( 434000 795000 )
      NEW M9 1800 + SHAPE STRIPE ( 441200 1000 ) ( 441200 795000 )
      NEW M9 1800 + SHAPE STRIPE ( 448400 1000 ) ( 448400 795000 ) ;
END SPECIALNETS
END DESIGN
