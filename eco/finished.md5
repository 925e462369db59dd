# MD5 sums of release 1.1's finished DEFs (make ECO=1 VARIANT=... finish at four threads), from run r11
ca7d7fc9a5afc5efaf07634df10dd227 base
3b667e4454abf8d33294399580ffec40 drop
