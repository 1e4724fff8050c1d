aaf56f2954717cb040406dd9ccec6f4ea7f1952a27133e8d4103da415fe71437  build/hix_top_eco1/final/hix_top.v
16d62725828c2bcfe329df5fae9f232690856388be7d2290e67f9571d1ebb8eb  build/hix_top_eco1/final/hix_top.def
