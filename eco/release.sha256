16fe2b1f0b758a7aa5f854995d4424f0f0fe36dfd6ac8d0af76081a31fe11e90  final.def
