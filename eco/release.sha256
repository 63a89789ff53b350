c818b31a4364ae516db4eb91bf6e7a990418eef36c08b3765ce5146935942b38  final.def
