5e8100f8eb58335ea394126617c1bcb23e75409a456480722b18c1a5479aaa5a  build/flow/pgtrv_chip.def
