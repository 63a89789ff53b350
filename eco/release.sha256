b708457ea8171882fb0128aee869c65ef6b70ebbe3e9f802083f3c6fafb4ec57  final.def
