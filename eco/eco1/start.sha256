390219e9f0d2b94361ca5f2b7ee5449f7a29d5147c44bc61bfc45883eac62c9e  build/hix_top/final/hix_top.v
dcd1009f5a4f7e577b59debfd6d1568a2e281b9eada4bcdabc9bb8f5f7c14f38  build/hix_top/final/hix_top.def
dae2c06a512ab2c05d667262db918dfa5218854fae2708ae8d42912fdccab5a8  build/hix_bank/final/hix_bank.v
55ed75d6f855428294999115e3061f8371a3f8918317f62a78c12af9538a30dc  build/hix_bank/final/hix_bank.def
