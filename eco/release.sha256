5c2f4a2115baa80560b7210169cf7da5985bee0dc4bda4a7895ff5830d079444  final.def
