ff24ce35a8b107abf86f5b7e66d70b8dace287d86e88147c9b05aef09ed615f1  final.def
