VERSION 5.8 ;
DESIGN tails ;
UNITS DISTANCES MICRONS 1000 ;
NETS 6 ;
    - short_tail ( a A ) ( b Y ) + USE SIGNAL
      + ROUTED M1 ( 81909 80145 ) VIA12 ( 81765 * ) VIA23 ( * 80073 ) ( * 77175 ) VIA23
     ( 81513 * ) VIA34 ( * 75987 ) VIA23 ( 80940 * ) ( 80937 * 0 )
      NEW M3 ( 81765 80073 ) VIA23 ( 82053 * ) VIA12 ;
    - tail_alone_on_its_line ( c A ) ( d Y ) + USE SIGNAL
      + ROUTED M2 ( 87700 92727 ) ( 87780 * )
     ( 87777 * 0 ) ;
    - tail_before_a_via ( e A ) ( f Y ) + USE SIGNAL
      + ROUTED M2 ( 131517 64107 ) ( 132021 * ) VIA23 ( * 63873 ) VIA23 ( 132810 * ) ( 132813 * 0 )
     VIA23 ( * 63852 ) VIA34 ( 132885 * ) ;
    - long_tail ( g A ) ( h Y ) + USE SIGNAL
      + ROUTED M2 ( 38205 114255 ) ( 38313 * 0 )
      NEW M2 ( 38000 114255 ) ( * * 0 ) ( 38100 * ) ;
    - tail_after_path_start ( k A ) ( l Y ) + USE SIGNAL
      + ROUTED M2 ( 12681 90801 ) ( 13005 * )
      NEW M2 ( 13005 90567 ) ( 13110 * 0 )
      NEW M2 ( 13110 90567 ) ( 13113 * 0 )
      NEW M2 ( 13005 90567 ) VIA23 ;
    - unrouted ( i A ) ( j Y ) + USE SIGNAL ;
END NETS
END DESIGN
