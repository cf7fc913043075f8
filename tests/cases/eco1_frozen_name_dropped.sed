# One removed cell left out of the [frozen] except list
s/ "place4256",//
