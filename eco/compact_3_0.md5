c32de55812413206c682bcf4f5065373  final.def
