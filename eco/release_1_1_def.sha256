9da6365c1c2651ebd38675bb0c0b82c0d1894b39250791fe87aa14720cc0decd  build/eco1/flow/pgtrv_chip.def
