d33bca5815d01874a07a4167d9931f285e02ebf081a2358d1d0b73c0955faaca  final.def
