a605e02016689e2aee28a571b416a0f16a5f448d4db3b2f299c8962c8af481c1  pru base record, final DEF of the --record run on 394feb8
