COMPONENTS 4 ;
    - hold10340 BUFx2_ASAP7_75t_L + PLACED ( 1000 2000 ) N ;
    - hold10341 BUFx2_ASAP7_75t_L + PLACED ( 1054 2000 ) N ;
    - hold12536 BUFx4_ASAP7_75t_L + PLACED ( 3000 2000 ) FS ;
    - hold12946 BUFx4_ASAP7_75t_L + PLACED ( 5000 2270 ) N ;
END COMPONENTS
